# Read-data gate of the single-port SRAMs opened after a write, not a read
s/^+      read_done  <= en & ~write;$/+      read_done  <= en \& write;/
