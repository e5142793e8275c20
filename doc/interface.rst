.. =============================================================================
.. interface.rst : ports, registers and ordering rules of mctl
.. =============================================================================

========================
Carnlough-MCTL interface
========================

1 Ports and clocks
==================

``mctl`` is an AXI4 slave for 64-byte lines on clk_core, an AHB-Lite register slave on hclk, and an
SDR SDRAM master on clk_mem that drives twelve x8 devices in three lanes and captures their read
data on three return clocks. Every transfer, response and register effect that verification can
observe at these ports is given in this document. The design behind it is given in the
specification (doc/spec.rst).

Every port is listed below by interface. The direction is seen from ``mctl``. All ports are
active high unless the name ends in ``_n`` or is hresetn.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

.. list-table:: Clock and reset ports
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Name
     - Dir.
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     - itself
     - core clock, 7.5 ns (133 MHz), or 6.25 ns (160 MHz) in release 2.0
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through a reset synchroniser in clk_core,
       clk_mem and each rck domain; hclk sees it as a synchronised level
   * - clk_mem
     - in
     - 1
     - itself
     - SDRAM clock from a pad, 10 ns, asynchronous to all others
   * - rst_mem_n
     - in
     - 1
     - async
     - memory reset of the clk_mem and rck domains
   * - hclk
     - in
     - 1
     - itself
     - AHB clock, 20 ns, asynchronous to all others
   * - hresetn
     - in
     - 1
     - async
     - AHB reset

1.2 AXI4 slave
--------------

The AXI ports are listed below. All are on clk_core. AXI lock, cache, prot, qos, region and user
signals are not ports.

.. list-table:: AXI ports
   :header-rows: 1
   :widths: 16 8 8 68

   * - Name
     - Dir.
     - Width
     - Description
   * - axi_awid
     - in
     - 4
     - write ID
   * - axi_awaddr
     - in
     - 28
     - byte address of the first transfer
   * - axi_awlen
     - in
     - 8
     - number of transfers minus one
   * - axi_awsize
     - in
     - 3
     - bytes per transfer, 2^size, legal up to 3
   * - axi_awburst
     - in
     - 2
     - 1 INCR, 2 WRAP (0 FIXED and 3 are illegal)
   * - axi_awvalid
     - in
     - 1
     - write address valid
   * - axi_awready
     - out
     - 1
     - write address ready, from a flop
   * - axi_wdata
     - in
     - 64
     - write data
   * - axi_wstrb
     - in
     - 8
     - byte strobes of axi_wdata
   * - axi_wlast
     - in
     - 1
     - last transfer of the burst
   * - axi_wvalid
     - in
     - 1
     - write data valid
   * - axi_wready
     - out
     - 1
     - write data ready, from a flop
   * - axi_bid
     - out
     - 4
     - write response ID
   * - axi_bresp
     - out
     - 2
     - 2'b00 OKAY, 2'b10 SLVERR
   * - axi_bvalid
     - out
     - 1
     - write response valid
   * - axi_bready
     - in
     - 1
     - write response ready
   * - axi_arid
     - in
     - 4
     - read ID
   * - axi_araddr
     - in
     - 28
     - byte address of the first transfer
   * - axi_arlen
     - in
     - 8
     - number of transfers minus one
   * - axi_arsize
     - in
     - 3
     - bytes per transfer, 2^size, legal up to 3
   * - axi_arburst
     - in
     - 2
     - 1 INCR, 2 WRAP (0 FIXED and 3 are illegal)
   * - axi_arvalid
     - in
     - 1
     - read address valid
   * - axi_arready
     - out
     - 1
     - read address ready, from a flop
   * - axi_rid
     - out
     - 4
     - read data ID
   * - axi_rdata
     - out
     - 64
     - read data, the 64-bit word of the line that holds the transfer's address
   * - axi_rresp
     - out
     - 2
     - 2'b00 OKAY, 2'b10 SLVERR
   * - axi_rlast
     - out
     - 1
     - last transfer of the burst
   * - axi_rvalid
     - out
     - 1
     - read data valid
   * - axi_rready
     - in
     - 1
     - read data ready

1.3 AHB-Lite slave
------------------

The AHB ports are listed below. All are on hclk.

.. list-table:: AHB ports
   :header-rows: 1
   :widths: 16 8 8 68

   * - Name
     - Dir.
     - Width
     - Description
   * - ahb_sel
     - in
     - 1
     - slave select (HSEL)
   * - ahb_addr
     - in
     - 12
     - byte address (HADDR)
   * - ahb_trans
     - in
     - 2
     - transfer type (HTRANS), NONSEQ and SEQ start an access, IDLE and BUSY get a zero-wait
       OKAY
   * - ahb_write
     - in
     - 1
     - 1 write, 0 read (HWRITE)
   * - ahb_size
     - in
     - 3
     - 0 byte, 1 halfword, 2 or more word (HSIZE)
   * - ahb_wdata
     - in
     - 32
     - write data, in the data phase (HWDATA)
   * - ahb_ready
     - in
     - 1
     - bus ready (HREADY), an address phase counts only while it is 1
   * - ahb_rdata
     - out
     - 32
     - read data (HRDATA), valid when ahb_readyout rises at the end of a read
   * - ahb_readyout
     - out
     - 1
     - slave ready (HREADYOUT), low during wait states
   * - ahb_resp
     - out
     - 1
     - 0 OKAY, 1 ERROR (HRESP)
   * - ahb_irq
     - out
     - 1
     - interrupt, level, high while any enabled IRQ_STATUS bit is set

1.4 SDRAM lanes
---------------

Each of the three lanes (N = 0, 1, 2) has the ports listed below. Lane N carries devices 4N to
4N + 3, and device d uses laneN_dq bits [8(d%4)+7 : 8(d%4)] and laneN_dqm[d%4].

.. list-table:: Lane ports
   :header-rows: 1
   :widths: 16 8 8 16 52

   * - Name
     - Dir.
     - Width
     - Clock
     - Description
   * - rckN
     - in
     - 1
     - itself
     - return clock of the lane, 10 ns, phase unknown
   * - laneN_dq_i
     - in
     - 32
     - rckN
     - read data, sampled on every rising rckN edge
   * - laneN_dq_o
     - out
     - 32
     - laneN_ck
     - write data, launched on the rising clk_mem edge
   * - laneN_dq_oe
     - out
     - 4
     - laneN_ck
     - output enable of each device byte, all four equal, high for the eight beats of a write
   * - laneN_dqm
     - out
     - 4
     - laneN_ck
     - data mask of each device, high to mask
   * - laneN_ck
     - out
     - 1
     - clk_mem
     - forwarded clock, clk_mem inverted, with which the devices sample at the falling clk_mem edge

1.5 SDRAM command
-----------------

The command ports are listed below. All are launched on the rising clk_mem edge and are timed
against all three forwarded clocks.

.. list-table:: Command ports
   :header-rows: 1
   :widths: 16 8 8 68

   * - Name
     - Dir.
     - Width
     - Description
   * - sd_cke
     - out
     - 1
     - clock enable of all devices
   * - sd_cs_n
     - out
     - 1
     - chip select, high for DESELECT
   * - sd_ras_n
     - out
     - 1
     - row address strobe
   * - sd_cas_n
     - out
     - 1
     - column address strobe
   * - sd_we_n
     - out
     - 1
     - write enable
   * - sd_ba
     - out
     - 2
     - bank address
   * - sd_a
     - out
     - 13
     - address (row, column, A10 precharge select, mode register value)

1.6 Scan
--------

The scan ports are listed below. In the functional mode scan_en and test_mode must be 0.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 16 8 8 68

   * - Name
     - Dir.
     - Width
     - Description
   * - scan_en
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - test mode, bypasses every reset synchroniser and gates scan_out
   * - scan_in
     - in
     - 8
     - chain inputs
   * - scan_out
     - out
     - 8
     - chain outputs, 0 while test_mode is 0

Chains 0 to 2 are clocked by clk_core, chain 3 by clk_mem, chains 4 to 6 by rck0 to rck2 and chain
7 by hclk. In shift mode every clock runs at 40 ns.

1.7 Timing at the ports
-----------------------

The port budgets of the functional mode are listed below.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget
   * - axi_* inputs and outputs
     - 2.8 ns outside the block, of the clk_core period (7.5 ns, or 6.25 ns in release 2.0)
   * - ahb_* inputs and outputs
     - 9 ns outside the block, of 20 ns
   * - laneN_dq_i
     - valid from 4.5 ns after an rckN edge to 1.5 ns after the next edge, captured on that next
       edge, at the pins
   * - laneN_dq_o, laneN_dq_oe, laneN_dqm, sd_*
     - valid 3.5 ns before and 1.5 ns after each rising edge of the forwarded clock, at the pins
   * - every pin of a lane with laneN_ck
     - switching within 0.8 ns of each other
   * - every port
     - driven by a buffer of the strength of sg13g2_buf_4, loaded with 10 fF

2 AXI behaviour
===============

2.1 Legal bursts
----------------

A burst is legal when all of the following hold:

- axi_*size is at most 3 (8 bytes),
- axi_*burst is INCR or WRAP,
- an INCR burst ends in the 64-byte line in which it starts, counting its first transfer at its
  address and every later one aligned to the size,
- a WRAP burst starts aligned to its size, has 2, 4, 8 or 16 transfers, and its wrap boundary
  ((len + 1) << size bytes) is at most 64,
- its line address axi_*addr[27:6] is not 22'h3FFFFF, the line reserved for calibration.

Every other burst is illegal and is answered as section 7.4 says. A burst is never split across
lines.

2.2 Acceptance
--------------

awready, arready and wready are low while STATUS.READY is 0 and during the first cycle after it
rises. While they are high, each address channel takes at most two requests in three cycles into a
two-deep stage, and W takes beats into a two-entry slice. A handshake therefore does not mean
that the request is in the queue, and the order in which an AW and an AR enter the queue is not
visible at the ports. Requests of one channel enter the queue in their handshake order.

A request enters the queue only when it finds room, as listed below. Otherwise the channel stalls,
and its ready falls once its stage is full.

.. list-table:: Resources that a request needs
   :header-rows: 1
   :widths: 26 74

   * - Request
     - Needs
   * - legal AW
     - a queue slot (QUEUE_DEPTH, 8), a write-buffer line (32), room among the four bursts that
       wait for W beats, room in the B queue (36)
   * - illegal AW
     - room among the four bursts that wait for W beats and room in the B queue
   * - legal AR
     - a queue slot and an R-order slot (32)
   * - illegal AR
     - an R-order slot

A write-buffer line is held until its burst has been driven to the SDRAM and its B has been taken
by the master. A master that holds bready low therefore stops AW acceptance after 32 writes. With
illegal bursts, which need no write-buffer line, it gets 39 AW handshakes (36 in the B queue, one
in the B output register and two in the stage). An
R-order slot is held until the last R transfer of its burst has been taken, and a master that holds
rready low stops AR acceptance after 32 reads. When AW and AR both wait, they are accepted in turn.

2.3 Write data
--------------

The W beats of a burst follow the W beats of every earlier AW burst, in AW handshake order. Up to
two W beats may be taken before their AW handshake, and wready then stays low until the AW is
taken. The master must send exactly len + 1 beats with axi_wlast on the last. The first transfer
is at axi_awaddr, each later one at the previous address aligned down to the size plus the size,
and a WRAP burst wraps at its boundary. Each transfer writes the bytes that axi_wstrb marks into
the 64-bit word of the line that holds its address (beat addr[5:3]).

W beats also wait in every cycle in which the write buffer serves a merge or a write-back, and for
up to eight cycles after a burst that left beats of its line untouched. wready falls when the W
slice fills meanwhile.

2.4 Write response
------------------

Every AW handshake gets exactly one B, and all Bs leave in AW handshake order, whatever their IDs.
A B never leaves before the last W beat of its burst has been taken. The response is listed below.

.. list-table:: Write responses
   :header-rows: 1
   :widths: 30 24 46

   * - Burst
     - bresp
     - B is ready
   * - writes all 64 bytes of the line
     - OKAY
     - when its last beat is in the write buffer, before the SDRAM is written
   * - leaves any byte of the line unwritten
     - OKAY
     - when the read of the old line has decoded without DE
   * - leaves any byte unwritten, old line has a DE
     - SLVERR
     - when the read of the old line has decoded, and the line is not written
   * - illegal
     - SLVERR
     - after its W beats have been drained, and nothing is written

A write with B OKAY is in the SDRAM before any later request to its line is served. It survives a
memory reset (section 6) but not a core reset.

2.5 Read data
-------------

Every AR handshake gets exactly len + 1 R transfers with axi_rlast on the last. Bursts leave whole,
never interleaved, in AR handshake order, whatever their IDs. Each transfer carries the 64-bit word
of the line that holds its address. A narrow transfer finds its bytes on the byte lanes of its
address.

A transfer is OKAY with the corrected data, or SLVERR with zero data. SLVERR is given to every
transfer of an illegal AR, to a beat that is uncorrectable (a DE on the first read and again on
the automatic retry), and to transfers that a memory reset cut off (section 6). A corrected error
is not visible in rresp.

When the first read of a line meets a DE, the line is read once more, and R resumes at the first DE
beat. No transfer is ever sent twice, and the gap shows only as added latency. At idle, a row miss
read returns its first transfer about 200 ns after its AR handshake (estimate).

3 SDRAM behaviour
=================

3.1 Commands
------------

Every command is one clk_mem cycle. The encodings are listed below. The idle command is DESELECT.

.. list-table:: Commands
   :header-rows: 1
   :widths: 24 22 14 40

   * - Command
     - cs_n ras_n cas_n we_n
     - sd_ba
     - sd_a
   * - DESELECT
     - 1 1 1 1
     - held
     - held
   * - ACTIVE
     - 0 0 1 1
     - bank
     - row
   * - READ
     - 0 1 0 1
     - bank
     - {3'b000, addr[12:6], 3'b000}, A10 = 0
   * - WRITE
     - 0 1 0 0
     - bank
     - {3'b000, addr[12:6], 3'b000}, A10 = 0
   * - PRECHARGE
     - 0 0 1 0
     - bank
     - A10 = 1 for all banks, 0 for one bank, other bits 0
   * - AUTO REFRESH
     - 0 0 0 1
     - held
     - held
   * - LOAD MODE REGISTER
     - 0 0 0 0
     - 0
     - {6'd0, CL[2:0], 1'b0, 3'b011}, BL8, sequential

Rows stay open after an access. The distances between commands follow TIMING0 and TIMING1 (section
4.2), with 8 cycles from a READ or WRITE to the next column command and to a PRECHARGE of its bank,
tWR + 7 cycles from a WRITE to a PRECHARGE of its bank, and max(CL + 9, d_max + 11) cycles from a READ to a WRITE, d_max being the largest calibrated lane
delay.
A PRECHARGE ALL precedes every AUTO REFRESH and LOAD MODE REGISTER when a bank is open.

3.2 Write and read bursts
-------------------------

A WRITE carries beat 0 on laneN_dq_o in its own cycle, and beats 1 to 7 follow in the next seven
cycles. laneN_dq_oe is high for exactly those eight cycles. laneN_dqm is all ones for a beat that
the master did not touch and all zeros otherwise. A partial line thus rewrites whole beats that
hold a written byte and masks the rest. The beats hold the encoded words of section 8 of the
specification, with the error injection of INJECT applied when armed.

For a READ, laneN_dqm is low from the READ cycle through cycle READ + CL + 7. The block expects
beat 0 CL cycles after the READ at the devices, and it finds the lane's return delay by
calibration. The time from the device's CL edge to the rckN edge that captures beat 0, taken at
the pins, may be up to 27.5 ns for CL 3 and up to 37.5 ns for CL 2 at every rck phase (derived). Outside a write
laneN_dq_oe is low, and outside a read window DQM is high.

3.3 Initialization, calibration and fill at the pins
----------------------------------------------------

Setting CTRL.ENABLE starts the sequence below, and the end of a memory reset starts it again while
ENABLE is set. During calibration and fill the launcher's refresh timer expires every
TIMING2[31:16] + 1 cycles (781 cycles, 7.81 us, by default). Each expiry issues one AUTO REFRESH at
fields from the bound that section 4.2 gives. Below it, an expiry that finds the last REFRESH still
waiting is merged with it, so AUTO REFRESH come less often. A memory reset before step 2 of the
first enable after a core reset has finished repeats the sequence whole, the power-up wait of a
cold start included. A memory reset in calibration or fill restarts warm, calibrates again if
calibration had not finished, and runs no fill, so STATUS.FILL_DONE stays 0 until the next core
reset.

1. sd_cke rises. A cold start (CTRL.COLD in the first enable after a core reset) then waits
   TIMING2[15:0] cycles (default 10,000, 100 us). Any other start waits 256 cycles.
2. PRECHARGE ALL, eight AUTO REFRESH tRFC apart, LOAD MODE REGISTER, then tMRD.
3. Calibration, in the first enable after a core reset, in an enable whose CL differs from the CL
   of the last calibration (TIMING0[1:0], where values other than 3 count as 2), and again when a
   memory reset cut it short: ACTIVE and one WRITE of the pattern to bank 3, row 8191, column
   1016, then 64 token steps without commands, then four trials of eight READs of that line. This
   takes about 15 us (estimate).
4. Fill, when CTRL.FILL is set in the first enable after a core reset, with one WRITE of zero words
   (DQM low) to every line 0 to FILL_LINES - 1 in line order.
5. RUN. STATUS.READY rises, and AXI is accepted.

The calibration pattern byte of device d in beat b is ({d[3:0], b[2:0], d[0] ^ b[0]}) XOR 8'hA5.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide at the byte offsets listed below, in the clk_core domain. Undefined
bits and unmapped addresses read 0, and writes to them are ignored with OKAY. Writes to read-only
registers are ignored. Reset values are set by rst_core_n only. hresetn and rst_mem_n change no
configuration register and no counter.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D43_0100
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - enable and modes
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - state of the controller
   * - 0x00C
     - TIMING0
     - RW
     - 0x08E5_2222
     - SDRAM timing in clk_mem cycles
   * - 0x010
     - TIMING1
     - RW
     - 0x0004_1007
     - tRFC, refresh interval in clk_core cycles
   * - 0x014
     - TIMING2
     - RW
     - 0x030C_2710
     - power-up wait, refresh interval in clk_mem cycles
   * - 0x018
     - SCHED
     - RW
     - 0x0000_0004
     - AGE_CAP
   * - 0x01C
     - SCRUB
     - RW
     - 0x4008_1001
     - patrol and hotspot settings
   * - 0x020
     - FILL_LINES
     - RW
     - 0x003F_FFFF
     - lines filled from line 0
   * - 0x024
     - INJECT
     - RW
     - 0x0000_0000
     - error injection pattern
   * - 0x028
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - interrupt events
   * - 0x02C
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - interrupt enables
   * - 0x030
     - CE_COUNT
     - RO
     - 0
     - corrected symbols, saturating
   * - 0x034
     - DE_COUNT
     - RO
     - 0
     - lines with DE on their first read, saturating
   * - 0x038
     - UE_COUNT
     - RO
     - 0
     - UE lines, saturating
   * - 0x03C
     - DROP_COUNT
     - RO
     - 0
     - log entries lost or dropped, saturating
   * - 0x040
     - LOG_STATUS
     - RO
     - 0
     - [8:0] unread log entries, 0 to 256
   * - 0x044
     - LOG_DATA_LO
     - RO
     - 0
     - oldest unread entry [31:0], 0 when empty
   * - 0x048
     - LOG_DATA_HI
     - RO
     - 0
     - oldest unread entry [47:32] in [15:0], 0 when empty
   * - 0x04C
     - LOG_POP
     - WO
     - none
     - any write removes the oldest unread entry, reads 0
   * - 0x050
     - CE_INDEX
     - RW
     - 0x0000_0000
     - [7:0] region shown in CE_DATA
   * - 0x054
     - CE_DATA
     - RO
     - 0x0000_F000
     - CE table entry of region CE_INDEX
   * - 0x058
     - CAL_RESULT
     - RO
     - 0x0000_0E00
     - calibration results
   * - 0x05C
     - PATROL_POS
     - RO
     - 0
     - [21:0] next patrol line
   * - 0x060
     - SCRUB_COUNT
     - RO
     - 0
     - scrub lines completed (patrol and hotspot), saturating
   * - 0x064
     - RETIRED_COUNT
     - RO
     - 0
     - [8:0] regions retired

Counters saturate at 0xFFFF_FFFF. Reading a register has no side effect.

4.2 Fields
----------

The fields of CTRL are listed below.

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Function
   * - 0
     - ENABLE
     - 1 starts initialization (and calibration and fill where due) and then accepts AXI. 0 stops
       AXI acceptance at once, and the launcher idles once its operations are done. No refresh is
       issued while it idles.
   * - 1
     - COLD
     - the first enable after a core reset runs the power-up wait and a full initialization
   * - 2
     - FILL
     - the first enable after a core reset writes zero codewords to lines 0 to FILL_LINES - 1 after
       calibration, before AXI and patrol start
   * - 3
     - PATROL
     - patrol scrubbing on
   * - 4
     - HOTSPOT
     - extra visits of hot regions on
   * - 5
     - INJ_ARM
     - apply INJECT to every WRITE burst of the queue while set (not to calibration or fill writes)

The fields of STATUS are listed below. The launcher levels reach STATUS through a two-flop
synchroniser.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Meaning
   * - 0
     - READY
     - AXI requests are accepted (ENABLE, launcher in RUN, no reset or flush pending)
   * - 1
     - INIT_DONE
     - the SDRAM initialization has finished, cleared when the launcher leaves RUN or flushes
   * - 2
     - CAL_DONE
     - calibration has finished since the last core reset, and no calibration at another CL has
       started since (section 4.3)
   * - 3
     - CAL_FAIL
     - CAL_DONE, and at least one lane found no passing delay or the delay line failed
   * - 4
     - FILL_DONE
     - the fill has finished since the last core reset
   * - 5
     - LAUNCH_IDLE
     - the launcher is idle or has finished its flush, and takes its settings
   * - 6
     - DLINE_FAIL
     - CAL_DONE and the master delay line failed (stuck, or no code up to 251 spans a period), so
       the lanes took the typical corner's select
   * - 9:7
     - LANE_DEAD
     - release 2.1: bit 7 + N is set when lane N's return clock stopped or the lane stopped
       delivering beats (section 8); read-only, 0 after rst_core_n, cleared only by rst_core_n

The fields of the timing registers are listed below. A field of 0 acts as 1, except in the two
refresh intervals, whose rows give their rule.

.. list-table:: TIMING0 (0x00C), TIMING1 (0x010), TIMING2 (0x014)
   :header-rows: 1
   :widths: 16 14 12 58

   * - Register, bits
     - Name
     - Reset
     - Function, in clk_mem cycles unless stated
   * - TIMING0 [1:0]
     - CL
     - 2
     - CAS latency, 3 when 3, and 2 for any other value
   * - TIMING0 [7:4]
     - tRCD
     - 2
     - ACTIVE to READ or WRITE
   * - TIMING0 [11:8]
     - tRP
     - 2
     - PRECHARGE to ACTIVE or AUTO REFRESH
   * - TIMING0 [15:12]
     - tWR
     - 2
     - last write beat to PRECHARGE
   * - TIMING0 [20:16]
     - tRAS
     - 5
     - ACTIVE to PRECHARGE
   * - TIMING0 [25:21]
     - tRC
     - 7
     - ACTIVE to ACTIVE of one bank
   * - TIMING0 [29:26]
     - tMRD
     - 2
     - LOAD MODE REGISTER to the next command
   * - TIMING1 [7:0]
     - tRFC
     - 7
     - AUTO REFRESH to the next command
   * - TIMING1 [23:8]
     - tREFI
     - 1040
     - refresh interval in RUN, in clk_core cycles. The default is 7.8 us at 133 MHz and 6.5 us
       at 160 MHz (release 2.0). Software sets 1248 for 7.8 us at 160 MHz. A tick's REFRESH
       waits for one operation to leave the full operation FIFO: up to 15 clk_mem cycles (150 ns,
       a WRITE after a WRITE to another row of its bank, with clk_mem at 10 ns and the default
       TIMING0 and tRFC) and one clk_core cycle of pointer crossing. The smallest legal value is
       therefore 21 at 133 MHz and 25 at 160 MHz. Smaller values are outside the specification: a
       tick that finds the last REFRESH still pending is merged with it, refresh takes the SDRAM
       from AXI, and with 0 or 1 AXI stops until a larger value is written.
   * - TIMING2 [15:0]
     - power-up wait
     - 10000
     - wait of a cold start with CKE high (100 us)
   * - TIMING2 [31:16]
     - tREFI
     - 780
     - refresh interval during calibration and fill, the field plus one (781 cycles, 7.81 us).
       The field must be at least tRFC (TIMING1[7:0]) and at least 2, so the smallest legal value
       is 7 with the default tRFC. An expiry's REFRESH waits for the executor to finish its
       operation, and an expiry that finds the last REFRESH still waiting, or that comes in the
       cycle that sends it, is merged with it. With the default TIMING0 no expiry is merged from
       a field of the larger of 10 and tRFC + 4 on, 11 with the default tRFC (derived). At
       smaller legal fields AUTO REFRESH therefore come less often than every field plus one
       cycles. Values below the smallest legal value are outside the specification: the timer
       runs on while a REFRESH executes, so the next REFRESH is due whenever the executor is
       free, and calibration and the fill never end.

The fields of SCHED, SCRUB, FILL_LINES and INJECT are listed below.

.. list-table:: SCHED (0x018), SCRUB (0x01C), FILL_LINES (0x020), INJECT (0x024)
   :header-rows: 1
   :widths: 16 16 10 58

   * - Register, bits
     - Name
     - Reset
     - Function
   * - SCHED [3:0]
     - AGE_CAP
     - 4
     - times in a row that a row hit may pass the oldest ready request, 0 for strict age order
   * - SCRUB [7:0]
     - PATROL_DIV
     - 1
     - one patrol line every PATROL_DIV refresh intervals, 0 acts as 1
   * - SCRUB [15:8]
     - HOT_THRESHOLD
     - 16
     - region CE count at which a region becomes hot
   * - SCRUB [23:16]
     - HOT_QUOTA
     - 8
     - most hotspot lines per window
   * - SCRUB [31:24]
     - HOT_WINDOW
     - 64
     - window length in refresh intervals, 0 acts as 1
   * - FILL_LINES [21:0]
     - FILL_LINES
     - 22'h3FFFFF
     - lines 0 to FILL_LINES - 1 are filled, 0 fills none
   * - INJECT [11:0]
     - device mask
     - 0
     - devices whose symbols are flipped, bit d for device d
   * - INJECT [15:12]
     - XOR A
     - 0
     - XOR on the codeword A symbol (low nibble) of each selected device
   * - INJECT [19:16]
     - XOR B
     - 0
     - XOR on the codeword B symbol (high nibble) of each selected device
   * - INJECT [27:20]
     - beat mask
     - 0
     - beats of the burst that are injected, bit b for beat b

The scrub rates are bounds that the SDRAM pins show. At a legal TIMING1[23:8] each refresh tick in
RUN sends one AUTO REFRESH, and the scheduler stops picking at the tick, so every READ that goes out
before the AUTO REFRESH of a tick belongs to a line accepted before that tick. The ticks of
initialization, calibration and fill are not counted, and a scrub READ sent again after a memory
reset is not a new line. Counted from a core reset:

* The hotspot READs before the AUTO REFRESH of the n-th reload tick are at most the sum of the
  HOT_QUOTA values loaded at reload ticks 1 to n - 1. A reload tick is every HOT_WINDOW-th tick,
  and a line accepted on a reload tick counts in the window that this tick ends.
* The patrol READs before the AUTO REFRESH of the n-th period-ending tick are at most n - 1. A
  period-ending tick is every PATROL_DIV-th tick.

A SCRUB write acts at the next tick, with the values it holds in that clk_core cycle. The register
port cannot place a write against a tick, so a write that completes within a few cycles of a
reload's AUTO REFRESH may act for either window. Once CTRL.PATROL or CTRL.HOTSPOT is cleared, one
request that was already offered may still be accepted.

The fields of IRQ_STATUS and IRQ_ENABLE are listed below. An IRQ_STATUS bit is set by its event and
cleared by writing 1 to it with byte 0 written. An event in the same cycle as the clear wins.
ahb_irq is the OR of IRQ_STATUS AND IRQ_ENABLE, reaching the pin two or three hclk cycles later.

.. list-table:: IRQ_STATUS (0x028) and IRQ_ENABLE (0x02C)
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Set when
   * - 0
     - UE
     - a line ends in UE
   * - 1
     - RETIRE
     - a region is retired for the first time
   * - 2
     - LOG
     - an entry is written into the event log
   * - 3
     - DROPPED
     - a log entry is lost or dropped
   * - 4
     - CAL_FAIL
     - calibration finishes with a failed lane or a failed delay line, or (release 2.1) a
       LANE_DEAD bit sets, one cycle after it
   * - 5
     - HOTSPOT
     - a region becomes hot for the first time

The fields of CE_DATA and CAL_RESULT are listed below.

.. list-table:: CE_DATA (0x054) and CAL_RESULT (0x058)
   :header-rows: 1
   :widths: 22 18 60

   * - Register, bits
     - Name
     - Meaning
   * - CE_DATA [9:0]
     - count
     - corrected symbols of the region's CE lines, saturating at 1023
   * - CE_DATA [10]
     - hot
     - the region is hot
   * - CE_DATA [11]
     - retired
     - the region is retired
   * - CE_DATA [15:12]
     - device
     - device of the region's last CE, 0xF for none
   * - CAL_RESULT [1:0], [3:2], [5:4]
     - delay
     - chosen capture delay of lanes 0, 1 and 2
   * - CAL_RESULT [8:6]
     - edge
     - token of lanes 0 to 2, 1 for the falling clk_mem launch
   * - CAL_RESULT [11:9]
     - fail
     - lanes 0 to 2 found no passing delay (their delay is then 0). Set by a core reset and when a
       calibration starts its phase measurement, so a lane that never calibrates reads 1
   * - CAL_RESULT [23:12]
     - match
     - bit 12 + d is set when device d matched at its lane's chosen delay
   * - CAL_RESULT [31:24]
     - dline_code
     - delay code n* of the master delay line, 76 when the line failed (STATUS.DLINE_FAIL)

4.3 Side effects and rules
--------------------------

Every access takes wait states until it has crossed into clk_core and back, about six to eight
hclk cycles in all at 50 MHz with a clk_core of 133 or 160 MHz (derived). A write has taken effect
in clk_core before its access completes. Byte and halfword writes change only the bytes that they
address. The rules below apply to particular registers.

.. list-table:: Register rules
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Rule
   * - TIMING0, TIMING1 [7:0], TIMING2, FILL_LINES, CTRL.COLD, CTRL.FILL
     - Taken by the launcher only while STATUS.LAUNCH_IDLE is 1, so they are written before
       ENABLE is set. A value written while the controller runs acts after the next disable.
   * - TIMING1 [23:8], SCHED, SCRUB, CTRL.PATROL, CTRL.HOTSPOT
     - Act at once.
   * - INJECT
     - Must be written only while CTRL.INJ_ARM is 0. The arm state is taken at beat 0 of each
       burst, so a burst is injected whole or not at all, also when rst_core_n clears INJ_ARM and
       INJECT during the burst.
   * - CTRL.ENABLE
     - Must be cleared only while no AXI request is outstanding. Setting it again runs a warm
       initialization without fill. It calibrates again only when TIMING0[1:0] now gives another
       CL than the last calibration ran at, because the lane delays follow CL. From the end of
       that initialization until the calibration ends, STATUS.CAL_DONE, CAL_FAIL and DLINE_FAIL
       read 0 and CAL_RESULT changes. Then they show the new calibration. A LANE_DEAD bit that is
       set stays set.
   * - IRQ_STATUS
     - Write 1 to clear, with byte 0 written.
   * - LOG_POP
     - Any write removes the oldest unread entry. A write to an empty log does nothing.
   * - LOG_DATA_LO, LOG_DATA_HI
     - Show the oldest unread entry. While the log is full a new entry may replace it between two
       reads, which DROP_COUNT shows.
   * - CE_INDEX, CE_DATA
     - CE_DATA is read from the table again after every table write and every change of CE_INDEX.
       A read of CE_DATA after the write of CE_INDEX has completed shows that region.
   * - counters
     - Saturate, are read consistently as 32-bit values, and are cleared only by rst_core_n.


4.4 Event log entry
-------------------

An entry is 48 bits, read as LOG_DATA_HI[15:0] and LOG_DATA_LO. Its fields are listed below.

.. list-table:: Event log entry
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Values
   * - [15:0]
     - timestamp
     - refresh intervals counted in RUN since the last core reset, wrapping
   * - [17:16]
     - class
     - 1 CE, 2 DE, 3 UE
   * - [19:18]
     - source
     - 0 read, 1 RMW, 2 scrub, 3 retry
   * - [27:20]
     - region
     - addr[27:20] of the line
   * - [35:28]
     - beat mask
     - beats with a corrected or detected error
   * - [39:36]
     - device
     - lowest corrected device of the line, 0xF for none
   * - [44:40]
     - count
     - corrected symbols of the line, saturating at 31
   * - [47:45]
     - action
     - 0 corrected, 1 retry issued, 2 write cancelled, 3 region retired, 4 written back

One entry is written per line event. A line without error is not logged. A CE line whose lowest
corrected device equals the region's last CE device only adds to the counts, with no entry. A DE of
a first read is logged with action 1, and its retry's result is logged with source 3 when it is a
CE or a UE. A UE from an RMW or scrub is logged with action 2, and a UE from a retry with action 3.
A scrub CE is logged with action 4. When the log is full, a new entry replaces the oldest unread
one, except that a CE never replaces an unread UE and is dropped instead. Each lost or dropped
entry increments DROP_COUNT and sets IRQ_STATUS.DROPPED.

CE_COUNT grows by the corrected-symbol count of every CE line from any source. DE_COUNT counts
AXI first reads that decoded DE. A DE in an RMW or scrub read is a UE and counts in UE_COUNT. UE_COUNT counts UE lines. SCRUB_COUNT counts scrub line results of any
class. RETIRED_COUNT counts regions at their first UE.

5 Start-up sequence
===================

Software starts the block as listed below.

1. Release the resets, in any order.
2. Write TIMING0, TIMING1, TIMING2, SCHED, SCRUB and FILL_LINES as needed.
3. Write CTRL = ENABLE | COLD, with FILL, PATROL and HOTSPOT as wanted.
4. Poll STATUS.READY, which rises after initialization, calibration and fill. AXI ready stays low
   until then.
5. Read STATUS.CAL_FAIL and CAL_RESULT. A lane whose fail bit is set is declared dead no later than
   the first read (section 8.1), and every read beat then ends with SLVERR, so software treats
   CAL_FAIL as a fault of the board. If all three lanes failed, no lane is declared and reads wait
   (section 8.2).

After rst_core_n, software writes the registers again and sets ENABLE without COLD, which runs a
warm initialization and calibration. FILL is left clear unless the data is to be discarded. After
rst_mem_n alone, software does nothing. The block runs FLUSH, a warm initialization and the replay
by itself, and READY returns. The one exception is a start-up with FILL that the memory reset cut
short: when STATUS.FILL_DONE reads 0 once READY returns, software asserts rst_core_n and runs the
start-up again with FILL, because the patrol retires the regions of lines that were never
filled.

6 Resets in mid-traffic
=======================

Each reset acts on the ports as listed below. Every reset is asserted asynchronously, and the
ports of its domain go to their reset values at once. Another domain sees the reset through a
two-flop synchroniser. Its edges are counted below from the fall of the reset pin, edge 1 being the
first rising edge of that domain's clock after it, and each such figure is one edge later when the
fall comes within a setup time of edge 1.

.. list-table:: Resets as seen at the ports
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - AXI
     - AHB
     - SDRAM pins
     - After release
   * - rst_core_n
     - All outputs low, ready low. Transactions in flight get no response.
     - An access ends with OKAY if the core carried it out, otherwise with ERROR and no effect.
     - The launcher runs on until clk_mem edge 2. The burst in progress completes, reads in flight
       land, then PRECHARGE ALL and DESELECT. No refresh until ENABLE.
     - Registers, counters, log and CE table at reset values. AXI ready low until STATUS.READY
       after software enables.
   * - rst_mem_n
     - Ready falls at clk_core edge 2. Remaining beats of every outstanding read are SLVERR. Bs
       continue.
     - Normal.
     - At once sd_cke low, DESELECT, dq_oe low, DQM high, dq_o 0, sd_ba and sd_a 0. The forwarded
       clocks keep running.
     - Warm initialization, replay of unreported writes, then READY. Calibration and fill as
       section 3.3 gives for a memory reset.
   * - hresetn
     - Normal.
     - readyout low, resp OKAY, rdata 0, irq low.
     - Normal.
     - readyout stays low for two hclk edges, so an address phase in the first cycle is held and
       then taken. Registers and counters unchanged.

The details and the first access after each reset follow.

rst_core_n. A write whose B was OKAY but whose burst had not been driven is lost, and its line keeps
its old content. No line holds a mix of old and new beats. Commands of the operation under way, or
of one that the launcher takes from its queue up to clk_mem edge 2, may leave at edges 1 to 3. A
WRITE committed up to edge 2 is driven whole, its command at edge 5 at the latest and its last beat
at edge 12. An AXI valid held from the first cycle after release waits, because ready stays low,
and is taken once STATUS.READY is 1. An AHB access ends with OKAY when the core carried it out and
with a two-cycle ERROR response when the reset dropped it, whatever the length of the reset pulse.
An access whose launch falls before the hclk side sees the core out of reset (two or three hclk
cycles after rst_core_n rises) ends with ERROR. The SDRAM keeps its data only if ENABLE is set again within about 59 us of the reset's
start, because no refresh is issued meanwhile.

rst_mem_n. AW, W and AR ready are high at clk_core edges 1 and 2 at most and low from edge 3. A
request handshaken at edge 1 or 2 is held and served after recovery, and so is an AR handshaken
before the fall that is still in the two-deep stage at edge 2, not yet in the queue. Every AR that
the queue took up to edge 2, issued or not, gets SLVERR with zero data on every transfer not yet
sent, in R order, except those fetched from the return buffer before the abort, which keep their
data and OKAY. These are at most six transfers, which leave at edges 1 to 6 while rready is high.
Every write that got B OKAY, or gets it during the recovery, is in the SDRAM afterwards, provided
the reset lasts less than about 59 us. A burst cut by the reset is written again whole. Partial
writes waiting for their old line read it again after recovery. An AXI valid held from the first
cycle after release is taken when STATUS.READY returns. A memory reset before the first
initialization after a core reset has finished repeats it with calibration and the fill, a memory
reset during calibration repeats calibration, and a memory reset during fill ends the fill, so
FILL_DONE stays 0 (section 3.3).

hresetn. A register access in flight either completed in clk_core or never started. ahb_readyout
stays low at the first two rising hclk edges after hresetn rises, so an address phase driven there
is held and taken at the third edge, and then completes normally.

7 Requests that meet
====================

7.1 Acceptance order
--------------------

Where the outcome of two requests depends on their order, the order is that of their acceptance
into the queue. For two requests on one channel it is their handshake order. Between an AW and an
AR it is visible at the ports only through completion, as follows:

- a read whose AR handshake follows the B handshake of a write to its line returns that write's
  data, or a later write's,
- a read whose last R transfer is taken before the AW handshake of a write to its line returns the
  data from before that write,
- a read and a write to one line that are outstanding together may be ordered either way, but the
  read returns either the whole old or the whole new line, never a mix.

7.2 Same line
-------------

The outcome for every pair of requests to one line is listed below, older request first. "Follows"
means that the younger request reaches the SDRAM only after the older one is done for ordering.
The scrub is the controller's own request, and its outcome is seen only in the data of later reads,
in the log and in the counters.

.. list-table:: Two requests to one line
   :header-rows: 1
   :widths: 14 14 72

   * - Older
     - Younger
     - Outcome
   * - read
     - read
     - Order free in the SDRAM. Both return the same content. R leaves in AR order.
   * - read
     - full write
     - The write follows until the read has decoded with no DE or its retry has decoded. The read
       returns the old content.
   * - read
     - partial write
     - As for a full write. The merge read comes after the read.
   * - read
     - scrub
     - Order free. Nothing visible changes.
   * - full write
     - read
     - The read follows the WRITE and returns the new content.
   * - full write
     - full write
     - The younger WRITE follows. The line holds the younger write.
   * - full write
     - partial write
     - The merge read follows the WRITE. The line holds the partial write's bytes over the full
       write.
   * - full write
     - scrub
     - The scrub follows and reads the new content. A write-back carries the new content.
   * - partial write
     - read
     - The read follows its WRITE, or its cancel on a DE, and returns the merged content, or the
       old content after a cancel.
   * - partial write
     - full write
     - The full write follows. The line holds the full write.
   * - partial write
     - partial write
     - The younger merge read follows the older WRITE. The line holds both writes' bytes, the
       younger on top.
   * - partial write
     - scrub
     - The scrub follows and reads the merged content.
   * - scrub
     - read
     - The read follows until the write-back is issued or found not needed, and returns the
       content, corrected.
   * - scrub
     - full write
     - The write follows, and a write-back never overwrites it. The line holds the write.
   * - scrub
     - partial write
     - The merge read follows and merges over the corrected content.
   * - scrub
     - scrub
     - The younger scrub follows. Nothing visible changes.

A DE changes these outcomes only as follows. A read with a DE is read once more before any younger
write to its line, and its UE beats are SLVERR. A partial write whose old line has a DE is not
written, gets B SLVERR, and leaves the line unchanged, and the younger request then proceeds. A
scrub with a DE writes nothing back. A write behind a read whose retry ends in UE still issues after
that retry.

Requests to different lines are served oldest first, except that a request that hits an open row
may pass the oldest ready request at most AGE_CAP times in a row. Their order is otherwise free, and
it shows only in latency.

7.3 Same ID
-----------

All B responses leave through one in-order queue in AW handshake order, whatever their IDs. All R
bursts leave whole in AR handshake order, whatever their IDs. Both are stricter than AXI requires.
There is no order between a read and a write of one ID beyond section 7.1.

7.4 Illegal bursts and the reserved line
----------------------------------------

An illegal burst never reaches the SDRAM and never changes a line. The answers are listed below.

.. list-table:: Illegal bursts
   :header-rows: 1
   :widths: 40 60

   * - Burst
     - Answer
   * - AW with size above 3, FIXED or reserved burst type, INCR leaving its line, WRAP with a bad
       length, alignment or boundary
     - W beats are taken up to WLAST and dropped. One B with SLVERR, in its place in AW order.
   * - AW to the reserved line 22'h3FFFFF
     - as above
   * - AR with the same faults, or to the reserved line
     - len + 1 transfers with SLVERR and zero data, RLAST on the last, in its place in AR order

The reserved line is written and read only by calibration, and the scrubber never visits it.

7.5 Registers against traffic
-----------------------------

A register access never waits for AXI traffic, and AXI traffic never waits for a register access.
Counters, the log and the CE table may change between two register reads. LOG_POP, the IRQ_STATUS
clear and CE_INDEX take effect before their access completes, and the next access sees their
result.
Changing INJECT while INJ_ARM is 1 is outside this specification.

8 Dead lanes (releases 2.1 and later)
=====================================

Release 2.1 detects a lane whose return clock rckN stops, or that stops delivering read beats,
and ends the reads that need it with an error instead of waiting for it. Release 2.0 has none of
this, and its reads wait for the lane forever. This section describes release 2.3. In releases 2.1
and 2.2 a lane that failed calibration still delivers beats, and the rule of eight beats is not
there.

8.1 Detection
-------------

A lane is declared dead when, after calibration has finished (STATUS.CAL_DONE), its rck misses two
or more consecutive rising edges, when another lane holds eight read beats while this lane has none,
or when another lane has held a read beat for 32 clk_core cycles while this lane has none and no
beat is popped. A lane that failed calibration (its fail bit in CAL_RESULT) delivers no read beats,
so it is declared dead no later than the first READ after calibration, whether an AXI read, a merge
read or a patrol read, unless all three lanes failed (section 8.2). A lane whose rck runs within its period and jitter and whose round trip lies
in the capture delay range (specification, section 12.7) is never declared dead, and a stop of a
single edge may not be seen at 133 MHz. STATUS.LANE_DEAD shows the lanes, and IRQ_STATUS.CAL_FAIL is
set one clk_core cycle after each LANE_DEAD bit sets. A flag stays set until rst_core_n, whatever
the lane does afterwards; rst_mem_n and hresetn leave it.

8.2 What the ports show
-----------------------

.. list-table:: Requests with a lane dead
   :header-rows: 1
   :widths: 24 76

   * - Request
     - Outcome
   * - AXI read
     - Every beat not yet sent when the lane died, and every beat of every later read, has RRESP
       SLVERR; its RDATA carries no meaning. Beats that left before carry correct data with OKAY.
       With a lane that failed calibration, every beat of every read has SLVERR.
       A read outstanding at the stop, or accepted later, ends within 10 us of the later of the
       stop and its AR handshake while RREADY is high. Reads are done for ordering as usual.
   * - AXI write, full line
     - Completes with BRESP OKAY, and the data is written to the SDRAM.
   * - AXI write, partial (RMW)
     - Cancelled with BRESP SLVERR; the line is not written.
   * - Patrol and hotspot scrubbing
     - No visit is issued while a flag is set; SCRUB_COUNT and PATROL_POS hold still.
   * - Counters and event log
     - The first read-type line that ends after a flag sets is logged once, as a DE of a first
       read (class DE, source READ, action RETRY) of that line's region, and counts once in
       DE_COUNT; it also sets IRQ_STATUS.LOG. No other line of a dead lane is logged or counted,
       no CE is counted, no region is retired or marked hot, and the CE table is not written.
   * - All three lanes dead
     - No read beat is popped, and reads wait as in release 2.0. A lost clock still sets the flags
       and the interrupts; three lanes that failed calibration with their rck running set none.
       STATUS.CAL_FAIL and CAL_RESULT show that case.

8.3 Software procedure
----------------------

On IRQ_STATUS.CAL_FAIL, software reads STATUS. With a LANE_DEAD bit set, it treats the memory as
degraded: reads return SLVERR, and the event log and the CE table keep the record from before the
failure. It should then:

1. Clear IRQ_STATUS.CAL_FAIL, and stop issuing reads that it cannot afford to lose; full-line
   writes still complete.
2. Check the board's clock for the lane (LANE_DEAD bit 7 + N names lane N, the devices of DQ
   bits 32N to 32N + 31).
3. Once the clock is back, assert rst_core_n and run the start-up sequence of section 5 without
   COLD and FILL. Calibration runs again, LANE_DEAD reads 0, and reads return data as before. The
   SDRAM content written before and during the failure is kept.

A lane that is dead again after the core reset (LANE_DEAD set again, or CAL_FAIL from calibration
with that lane's fail bit in CAL_RESULT) is a fault of the board.

