# Write path delay gate closed while a tag access is in its last stage
/u_delay_gate/,/gclk/s/(|merge_read_pending) || (|scrub_set_pending)/(|merge_read_pending[1:0]) || (|scrub_set_pending[1:0])/
