# ==============================================================================
# lres_entry_free.sed : the line report's entry left free while not valid
# ==============================================================================
/^  input  logic \[ENTRY_W-1:0\]   lres_entry,$/a\
  input  logic [ENTRY_W-1:0]   lres_entry_free,
/^  logic                   lres_take;$/a\
  logic [ENTRY_W-1:0]     lres_entry_used;\
\
  assign lres_entry_used = lres_valid ? lres_entry : lres_entry_free;
s/(lres_entry == /(lres_entry_used == /
s/\[lres_entry\]/[lres_entry_used]/g
