// =============================================================================
// mctl_tb_delay_pkg.sv : delay segment cell delays at both corners
// =============================================================================

package mctl_tb_delay_pkg;

  // ---------------------------------------------------------------------------
  // Cell delays at the corners
  // ---------------------------------------------------------------------------

  localparam int STAGE_SLOW_PS = 130;
  localparam int STAGE_FAST_PS = 68;
  localparam int MUX_SLOW_PS   = 300;
  localparam int MUX_FAST_PS   = 140;

  // A falling output is made 30 ps slower per mux level at the slow corner,
  // the rise-to-fall difference that the cells show there. The phase
  // measurement uses rising edges alone, so this must not move its result.
  localparam int MUX_FALL_SLOW_PS = 30;
  localparam int MUX_FALL_FAST_PS = 0;

  // Guaranteed margin of the chosen token
  localparam int MARGIN_SLOW_PS = 2000;
  localparam int MARGIN_FAST_PS = 2040;

  // ---------------------------------------------------------------------------
  // Delays in use
  // ---------------------------------------------------------------------------

  string corner      = "slow";
  int    stage_ps    = STAGE_SLOW_PS;
  int    mux_ps      = MUX_SLOW_PS;
  int    mux_fall_ps = MUX_FALL_SLOW_PS;
  int    margin_ps   = MARGIN_SLOW_PS;

  function automatic void use_corner(string name);
    corner = name;
    if (name == "fast") begin
      stage_ps    = STAGE_FAST_PS;
      mux_ps      = MUX_FAST_PS;
      mux_fall_ps = MUX_FALL_FAST_PS;
      margin_ps   = MARGIN_FAST_PS;
    end else begin
      stage_ps    = STAGE_SLOW_PS;
      mux_ps      = MUX_SLOW_PS;
      mux_fall_ps = MUX_FALL_SLOW_PS;
      margin_ps   = MARGIN_SLOW_PS;
    end
  endfunction

  // Rising edge through a segment: three mux levels and the selected stages
  function automatic int segment_ps(int select);
    return 3 * mux_ps + select * stage_ps;
  endfunction

  // Level of a tap select mux from its instance name (0 next to the taps),
  // or -1 for a mux outside a delay segment, which keeps zero delay like the
  // other cells of a netlist
  function automatic int mux_level(string path);
    string group;
    group = "u_level";
    for (int index = 0; index + group.len() <= path.len(); index++)
      if (path.substr(index, index + group.len() - 1) == group)
        for (int digit = index + group.len(); digit < path.len(); digit++)
          if (path[digit] >= "0" && path[digit] <= "9")
            return path[digit] - "0";
    return -1;
  endfunction

endpackage
