# ECO 2's E0 pop without its memory reset term
/^+  assign beat_pop *=/s/ *&& *!memory_reset//
