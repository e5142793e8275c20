.. =============================================================================
.. r29_lp_gates_and_skew.rst : clock gates at their loads, looser skew
.. =============================================================================

===================================================
Run r29: clock gates at their loads and looser skew
===================================================

Two more levers of the clock tree were tried on run H's settings, each in a flow folder of its
own, and judged by the tree estimate of ``make lp-clock-report STAGE=final`` (typical corner,
extracted wires, cells above the gates at the full clock rate).

Gates at the centre of their loads (trial X2). On run H the 239 clock gates stood 146 um on average
from the centre of the registers and gates that they drive, 117 of them more than 100 um away
(``u_wpath.u_port_a_data_gate`` 727 um), because the placer does not weigh clock nets. A step
ahead of the tree moved every gate, from the registers up, to the centre of its loads (4.7 um
after legalisation). The gated trees shrank, but the ungated tree that feeds the gates grew by
more:

.. list-table:: Tree estimate, mW
   :header-rows: 1

   * - Run
     - Change
     - clk_core above the gates
     - Gates
     - Behind the gates (full rate)
     - Ungated trees and gates
     - Setup / hold (flow)
   * - G
     - none
     - 2.96 (139 cells)
     - 0.76
     - 4.42 (1,060 cells)
     - 5.76
     - +0.369 / +0.054
   * - X2
     - gates at their loads
     - 3.21 (155 cells)
     - 0.74
     - 4.21 (1,034 cells)
     - 5.95
     - +0.381 / +0.070
   * - X1
     - tree skew bound 0.5 ns, not 0.3 ns
     - 3.00 (165 cells)
     - 0.76
     - 4.42 (1,060 cells)
     - 5.81
     - +0.441 / +0.091

The trees behind the gates run only while their gates are open, so X2's 0.21 mW there, even at
the read path's duty in the sustained-read window, does not pay for 0.2 mW more on the tree that
never stops. Neither change gained anything, and both were taken out again.

A higher slew aim, 0.22 ns at the slow corner (S22), gave 5.59 mW against 5.76 mW (0.16 mW, under
1% of the whole-run power) and +0.338 ns of setup in the flow. It was not taken: layout H already
reads 112.6 ps of clock slew at the typical corner against sign-off's 150 ps, 0.22 ns would bring
that to about 130 ps, and lane 2's pin spread had already grown from 0.227 ns (release 2.0's
settings, same RTL) to 0.515 ns with 0.19 ns.
