.. =============================================================================
.. spec.rst : specification, floorplan and clocking of mctl
.. =============================================================================

============================
Carnlough-MCTL specification
============================

1 Design
========

Carnlough-MCTL is the only main-memory controller of a radiation-tolerant quad-core spacecraft
processor. It takes 64-byte line requests from the L2 cache over AXI4 with 64-bit data and keeps
the lines in twelve x8 SDR SDRAMs on a 96-bit bus, which is split into three 32-bit lanes. Every
96-bit beat holds two interleaved RS(12,8) codewords over GF(16). Each device carries one 4-bit
symbol of each codeword, so a failed device costs one symbol per codeword, and each codeword still
corrects two. A patrol scrubber reads every line at a guaranteed rate and writes corrected lines
back. It keeps a corrected-error table per region and an event log, which software reads over an
AHB-Lite register port.

The block is one flat level, top module ``mctl``, in IHP SG13G2 at a 133 MHz core clock. It holds
seven SRAM macros and about 31,000 placed cells. The parameter ``QUEUE_DEPTH`` of ``mctl`` sets the
depth of the command queue and moves the size most. It is 8, the allowed value nearest the planned
size, and 8 to 24 are allowed. Release 2.0 is a 160 MHz grade of the same RTL (section 15).

1.1 Memory organization
-----------------------

The SDRAM is twelve 256 Mb x8 devices with 4 banks, 8192 rows and 1024 columns, which give 256 MiB
of protected data. A line is one BL8 burst of eight 96-bit beats. The AXI byte address is used as
the table below shows.

.. list-table:: Use of the AXI byte address
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Use
   * - [5:0]
     - byte in the line, with [5:3] the beat of the line
   * - [12:6]
     - line column, giving the SDRAM column {addr[12:6], 3'b000}
   * - [14:13]
     - bank
   * - [27:15]
     - row
   * - [27:6]
     - line address (22 bits)
   * - [27:20]
     - region of 1 MiB (256 regions)

The last line (line address 22'h3FFFFF, bank 3, row 8191, column 1016) is reserved for read
calibration. AXI cannot reach it, and the scrubber never visits it.

1.2 Units and data flow
-----------------------

The units below are the instances of the top. Each is one module file. SRAMs, clock gates and
synchronisers sit behind the wrappers ``mctl_sram_*``, ``mctl_clock_gate``, ``mctl_sync``,
``mctl_reset_sync`` and ``mctl_async_fifo``, and the cells of the token delay lines behind
``mctl_delay_segment``.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 10 16 58

   * - Unit
     - Instance
     - Clock
     - Function
   * - AXI front end
     - u_axi
     - clk_core
     - register slices on all five channels, burst check, W beat addresses, in-order B queue,
       R register
   * - Write path
     - u_wpath
     - clk_core, clk_mem
     - write buffer of 32 lines, byte tags, merge port, RS encoder, error injection
   * - Scheduler
     - u_sched
     - clk_core
     - command queue of QUEUE_DEPTH entries, hazard match, picker, bank row copy, refresh,
       operation stream, write-buffer lines, replay
   * - Launcher
     - u_launch
     - clk_mem
     - operation FIFO read side, SDRAM initialization, calibration and fill, command expansion with
       timing counters, output registers, forwarded clocks, read tokens
   * - Read path
     - u_rpath
     - rck0 to rck2, clk_core
     - capture registers and FIFOs per lane, calibration compare, lane alignment, two codeword
       decoders, return buffer, bypass and R generator
   * - Scrubber
     - u_scrub
     - clk_core
     - patrol and hotspot walks, CE table, event log, counters
   * - Register port
     - u_regs
     - hclk, clk_core
     - AHB-Lite slave, request crossing, register file, interrupt

A write is accepted into the queue together with a free write-buffer line. Its W beats fill that
line through port A on clk_core. A line whose 64 bytes were all written is ready at once. A line
with any byte left unwritten becomes a read-modify-write (RMW). Its entry first reads the line, and
the corrected old data is written into the buffer line for the bytes that the master did not
write. When the entry issues, the launcher reads the line through port B on clk_mem, encodes each
beat and drives it. A beat that the master did not touch at all is masked with DQM.

A read is accepted into the queue together with a slot of the R order, which is also its
return-buffer line. The SDRAM data is captured per lane on its return clock rckN, crosses into
clk_core through the lane's FIFO, and is popped when all three lanes hold a beat. The decoder takes
one beat per clk_core cycle and never stalls. A line goes to the R register directly (bypass) or
through the return buffer.

A scrub is accepted together with a write-buffer line reserved for its write-back. It reads the
line, and only when the decode corrected an error and found no DE in any beat does it write the
corrected line back through that buffer line.

The scheduler sends one operation per issue (READ, WRITE or REFRESH, with bank, row, column and
buffer line) through a four-deep crossing FIFO to the launcher. The launcher executes the
operations strictly in that order. The SDRAM therefore sees the issue order, and the scheduler's
copy of the open rows stays exact.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed below. Their names are the SDC clock names and the port names.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 12 12 54

   * - Clock
     - Period, func
     - Period, shift
     - Source and logic
   * - clk_core
     - 7.5 ns
     - 40 ns
     - Chip clock network. AXI front end, write path port A, scheduler, read path after the
       capture FIFOs, scrubber, register file.
   * - clk_mem
     - 10 ns
     - 40 ns
     - Pad, asynchronous to all others. Launcher, write-buffer port B, encoder, output registers.
   * - lane0_ck, lane1_ck, lane2_ck
     - 10 ns
     - 40 ns
     - Generated on each output port as clk_mem inverted (180 degrees). Forwarded clock of one lane.
   * - rck0, rck1, rck2
     - 10 ns
     - 40 ns
     - Board return clock of one lane, phase unknown. Capture register and capture FIFO write
       side of that lane.
   * - hclk
     - 20 ns
     - 40 ns
     - Fabric clock, asynchronous. AHB-Lite front end.

The setup uncertainty is 0.25 ns on clk_core, 0.3 ns on clk_mem, the lane clocks and rck, and
0.5 ns on hclk. The hold uncertainty is 50 ps on every clock. Cell and net delays carry a 5%
derate in both directions. Release 2.0 runs clk_core at 6.25 ns in func and keeps every other
figure of this section (section 15).

2.2 Modes
---------

There are two modes. In ``func`` the inputs scan_en and test_mode are 0. In ``shift`` both are 1,
and every clock runs at 40 ns (25 MHz). There are eight scan chains, and each stays inside one clock
domain and needs no lockup latch. Chains 0 to 2 are on clk_core, chain 3 on clk_mem, chains 4
to 6 on rck0 to rck2 and chain 7 on hclk. scan_out is gated by test_mode and is constant 0 in
func. In test_mode every reset synchroniser is bypassed, so the reset ports reach the registers
directly.

2.3 Resets
----------

There are three reset inputs, each active low. rst_core_n serves clk_core, rst_mem_n clk_mem and
the rck domains, and hresetn hclk. Each is asserted asynchronously and released through a two-flop
reset synchroniser (``mctl_reset_sync``) in every domain whose registers it clears. The
synchronisers of the top are listed below.

.. list-table:: Reset synchronisers
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Clock
     - Source and use
   * - core_rst_n
     - clk_core
     - rst_core_n, for every clk_core register
   * - mem_rst_n
     - clk_mem
     - rst_mem_n, for every clk_mem register
   * - h_rst_n
     - hclk
     - hresetn, for the AHB front end
   * - core_rst_mem_n
     - clk_mem
     - rst_core_n as seen by clk_mem. It clears the launcher's first-initialization, calibration
       and fill flags, the CL of the last calibration, the delay code, the lane select and the
       delay-line fail flag.
   * - lane_rst_n[N]
     - rckN
     - lane_clear_n, a clk_mem register of the launcher. It clears lane N's window and FIFO write
       side.
   * - lane_cal_rst_n[N]
     - rckN
     - rst_core_n. It clears lane N's calibration results and sets its fail flag.

A reset's asynchronous assertion reaches reset pins only. A domain that reads another domain's
reset as data, as a select or as a clock-gate enable reads a level that a two-flop synchroniser
(``mctl_sync``) takes from that domain's own reset, so that the level rises and falls at its own
clock edges and every register that reads it sees the same edge. These levels are listed below.

.. list-table:: Reset levels read as data
   :header-rows: 1
   :widths: 30 14 56

   * - Level
     - Clock
     - Source and use
   * - mem_up_core
     - clk_core
     - mem_rst_n. Low, it holds the crossings, starts the replay, ends every outstanding AXI read,
       sends merge and scrub READs back and keeps AXI ready low. It reads 1 during a core reset.
   * - u_regs.h_up
     - clk_core
     - h_rst_n. Low, it drops a pending register request.
   * - u_regs.core_up
     - clk_core
     - core_rst_n, the domain's own reset, for the clk_core side of the register crossing, which
       has no reset. Low, it drops a pending register request.
   * - u_regs.u_ahb.core_up
     - hclk
     - core_rst_n. Low at launch, it ends the access with ERROR and sends no request.
   * - core_hold_mem
     - clk_mem
     - xing_hold, which either reset sets in clk_core. High, it flushes the launcher and stops it
       taking operations. During a memory reset it is held low with the launcher, which is in
       FLUSH from its own reset, and it follows xing_hold from the second clk_mem edge after
       mem_rst_n is released.

Each level changes at the second edge of its clock after the reset asserts, or at the third when
the reset comes within a setup time of the first; core_hold_mem does so after rst_core_n. The
clk_core side of the register crossing has no reset, and while either side is in reset the
acknowledge follows the request (section 3.8).

The derived resets xing_rst_n (core_rst_n with xing_hold) and the operation FIFO's read-side reset
(mem_rst_n with the launcher's fifo_read_release) need no synchroniser, because the term that joins
the domain's own reset is a register of that domain. Of the registers that core_rst_mem_n clears,
the sequencer reads the first-initialization and calibration flags through a two-flop
synchroniser, and the delay-line results are read only through synchronisers or after the next
calibration has set them. lane_cal_rst_n
stays asynchronous because a lane's rck may not run. What a lane captures after it asserts is
discarded, since the core side of the capture FIFO is in reset until the flush has cleared the
lane.

A crossing FIFO is cleared on both sides when either side is reset. The clk_mem side of the
operation FIFO and the clk_core sides of the three capture FIFOs and the read tag FIFO stay in
reset until the launcher has finished its flush (section 3.4). The operation FIFO's clk_core side
has no functional reset. Its write pointer is cleared at the clk_core edge that ends the hold,
while the launcher still holds the read side in reset, so that a core reset never moves the
pointer that the launcher reads. In test_mode rst_core_n clears it. Section 6 gives what a reset
of one domain alone does.

2.4 Clock gates
---------------

Every wide bank of registers that loads under one enable is clocked through a clock gate
(``mctl_clock_gate`` on sg13g2_slgcp_1). The gate holds its enable in a latch that is transparent
while the clock is low and passes the clock while the latched enable or the test enable is 1. The
gate's enable is the bank's load enable, and the bank loads on every edge that the gate passes,
so its flops have no hold path. The resets of the gated flops are those of the functional design.
A bank is gated when at least eight flops share the enable. The gated banks are listed below.

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 12 10 40 10 28

   * - Unit
     - Clock
     - Bank
     - Gates
     - Enable
   * - u_rpath
     - rckN
     - capture FIFO words, 16 of 32 bits per lane
     - 16 per lane
     - push to that word
   * - u_rpath
     - clk_core
     - R-order burst parameters, 32 slots of 22 bits
     - 32
     - AR accepted into that slot
   * - u_rpath
     - clk_core
     - R-order beat state (ready count and error beats), 32 slots of 12 bits
     - 32
     - AR accepted into that slot, or a beat of that slot written
   * - u_rpath
     - clk_core
     - read tags, 8 of 19 bits at QUEUE_DEPTH 8
     - 8
     - READ pushed into that tag
   * - u_rpath
     - clk_core
     - line result (class, beat mask, positions, count), 28 bits
     - 1
     - E3 beat
   * - u_launch
     - clk_core
     - operation FIFO words, 4 of 29 bits
     - 4
     - push to that word
   * - u_launch
     - clk_mem
     - settings copies, 97 bits
     - 1
     - settings load
   * - u_sched
     - clk_core
     - queue entry line, buffer line and kind, 29 bits per entry
     - QUEUE_DEPTH
     - request accepted into that entry
   * - u_sched
     - clk_core
     - open row copy, 13 bits per bank
     - 4
     - READ or WRITE pushed for that bank
   * - u_axi
     - clk_core
     - AW and AR pin and request registers, 45 and 46 bits
     - 4
     - address accepted, request moved
   * - u_axi
     - clk_core
     - W and R slice main and skid registers, 73 and 71 bits
     - 4
     - main or skid load
   * - u_axi
     - clk_core
     - W burst queue, 4 of 20 bits, and B queue, 35 of 10 bits and its head
     - 40
     - push to that entry, head load
   * - u_wpath
     - clk_core
     - burst byte enables (64 bits), port A data request (80) and tag request (16)
     - 3
     - W beat taken, port A access
   * - u_wpath
     - clk_mem
     - injection mask copy, 28 bits
     - 1
     - copy load
   * - u_scrub
     - clk_core
     - result slots, event, sum, new entry and bypass registers, counters, timestamp, CE_DATA,
       patrol, hotspot and request lines
     - 17
     - each register's load or count step
   * - u_regs
     - clk_core
     - register bytes whose eight bits are all defined, held read data
     - 20
     - write strobe of that byte, register read
   * - u_regs
     - hclk
     - held address and write data, read data
     - 3
     - address phase, data phase, acknowledge

No gate is placed on a synchroniser, a reset synchroniser, a FIFO pointer, a Gray counter, a state
register or a register that loads in every cycle (the capture registers at the pins and the decoder
pipeline). The output registers at the lane and command pins are not gated either, because their
leaves are balanced against the forwarded clocks (section 12.5). The crossing words of the
operation FIFO, the capture FIFOs and the register port are gated on their write side, which is
local to their source clock, so their qualification is unchanged.

The test enable of every gate is scan_en, routed from the top as ``clock_gate_test``. In shift
scan_en is 1, so every gate passes its clock and the chains shift through the gated flops. In
func it is 0 and the gates follow their enables. test_mode does not open the gates, so that a
capture cycle with scan_en at 0 loads the gated flops only where their enables are set, and scan
also tests the enable logic.

An enable is timed as a data path of the gate's own clock. It must settle before the next rising
edge at the gate's CLK pin, less the gate's setup time, at the slow corner. The gate sits above
its flops in the tree, so its CLK pin sees the clock earlier than they do by the insertion of the
gated branch, and the enable has that much less time than a data path to the same flops. The
enable may change at any time while the clock is high, because the latch is then closed. The
trees are built with the gates in them, and the gated flops count as sinks for the skew and
insertion targets of section 11.

3 Units and pipelines
=====================

3.1 AXI front end
-----------------

Every channel is registered at the pins, and every AXI output is a flop. AW and AR have a pin
register and a request register, with the burst check between them. Their ready is registered as
"one of the two registers will be free next cycle", which takes at most two requests in three
cycles, ample for lines of eight beats. W and R have two-entry slices (a main and a skid register)
with a registered ready. The R slice's registered ready is r_free, the read path's permission to
load a beat, so axi_rready never reaches the read path combinationally. B has one output register.
The ready outputs of AW, AR and W are low in reset and from one cycle after the scheduler stops
accepting (sched_ready low). A request already in a slice waits there.

The burst check runs on the pin register. A burst is legal when its size is at most 8 bytes, it is
INCR or WRAP, it stays inside one 64-byte line, and it does not address the reserved line. An INCR
burst may start unaligned, and its later beats are aligned to the size. A WRAP burst must start
aligned to its size, have 2, 4, 8 or 16 beats, and wrap within at most 64 bytes. An illegal AW is
answered inside u_axi. Its W beats are drained and its B is SLVERR, in its place in the B queue. An
illegal AR goes to the scheduler, takes no queue slot, and takes its place in the R order, where it
gets len + 1 SLVERR beats.

A queue of four accepted AW bursts gives the W beats their buffer line and their beat addresses.
W beats wait in their slice until their AW has been accepted. WLAST ends a burst, and no beat
count is checked. The B queue holds 36 entries in AW acceptance order for all IDs. Its head
leaves when the last W beat of its burst has been taken and its result has arrived from the
scheduler.

3.2 Write path
--------------

The write buffer holds 32 lines of eight 64-bit beats in two 256x32 macros (low and high word) and
an 8-bit byte tag per beat in a 256x16 macro. The tag marks the bytes that the master wrote. Port A
is on clk_core and port B on clk_mem.

On each W beat u_wpath writes the data with the strobes as bit mask and writes the beat's tag. On
the last beat it clears the tags of the beats that the burst did not reach, one per cycle, because
they still hold tags of the line's previous use. It then reports the line to the scheduler, as
full when all 64 bytes were written and as partial otherwise.

Port A has several users, and the decoder side cannot stall. The order of priority is listed
below. W fill waits in every cycle in which a higher user needs the port, and axi_wready falls
when the W slice fills meanwhile.

.. list-table:: Users of write-buffer port A, in priority
   :header-rows: 1
   :widths: 28 72

   * - User
     - Access
   * - RMW merge tag read
     - Cycle c, when the beat is in E0. Reads the tag of {line, beat}.
   * - RMW merge write
     - Cycle c + 3, when the beat is in E3. Writes the corrected data to the bytes whose tag bit
       is 0, at the address read three cycles earlier.
   * - Scrub write-back
     - When the beat is in E0, sets the tag of {line, beat} to 8'hFF. When the beat is in E3,
       writes all bytes at the address taken three cycles earlier.
   * - Tag clear
     - After the last W beat of a burst, for beats the burst did not reach.
   * - W fill
     - Data with the strobes as mask, and the accumulated tag of the beat.

Because the merge beats arrive one per cycle, the tag read of beat k + 3 and the merge write of
beat k share a cycle. Both fit because the tag and data macros are separate. Every tag access is
made in E0 and every data write in E3, so a scrub line followed at once by an RMW line never needs
the tag port twice in one cycle. A scrub write-back makes no tag read. A scrub line that ends DE has
set the tags of its own write-buffer line, which is then released without a WRITE, so nothing reads
them.

Port B is read by the launcher two cycles ahead of each beat. The encoder forms the parity of both
codewords and places the 96-bit word on the devices (section 8). Error injection then XORs the
word when armed. The beat's DQM is all ones when its tag is zero, and all zeros otherwise. A
write-buffer line is written completely through port A before its WRITE enters the operation FIFO,
and it is released only after that burst has been driven (and, for an AXI write, its B has been
sent). The data therefore crosses clock domains inside the macro and is stable whenever port B
reads it.

Error injection uses INJECT and CTRL.INJ_ARM. The arm state is taken at beat 0 of every burst, so a
burst is injected whole or not at all. In the beats selected by the beat mask, every device in the
device mask gets its low nibble (codeword A) XORed with INJECT[15:12] and its high nibble
(codeword B) with INJECT[19:16]. Only WRITE operations from the queue are injected, never the
calibration or fill writes.

3.3 Scheduler
-------------

The queue has QUEUE_DEPTH slots. Each slot holds the kind (read, write or scrub), the state, the
line, one buffer line (the write-buffer line of a write or scrub, the return-buffer line of a
read), a retry flag and a row-hit flag.

One request is accepted per clk_core cycle. A due patrol scrub goes first. AW and AR then take
turns when both can go, and a hotspot scrub goes only when neither can. A request is taken only
when everything it needs is free, which is a slot (AW, legal AR, scrub), a write-buffer line (AW,
scrub) and room in the R order (every AR). The free slot and the free write-buffer line are chosen
one cycle ahead, and a resource freed in cycle t can be given out from cycle t + 2. Acceptance needs
CTRL.ENABLE, the launcher in RUN, no held crossing and no memory reset. sched_ready is the
registered copy of that condition and is STATUS.READY.

In the accepting cycle the incoming line is compared with every valid slot that is not done for
ordering. A read or scrub records the older writes and scrubs of its line, and a write records
every older entry of its line. The result is one row of a QUEUE_DEPTH x (QUEUE_DEPTH - 1)
dependency matrix, and a bit clears when the slot it points at is done or freed. Section 9 gives the
rules.

The picker chooses the oldest ready entry. A ready entry that hits an open row may pass the oldest
ready entry only while the count of such passes in a row is below SCHED.AGE_CAP. The count clears
when the oldest ready entry is picked. AGE_CAP = 0 gives strict age order. Ready means
read-ready, with room for another READ, or write-ready, with no dependency bit set.

One operation register sits between the picker and the operation FIFO. REFRESH has priority into
it, then the replay, then the picker. At most eight READs may be between their push and their line
result. The scheduler keeps a copy of the open row of each bank, updated at each push, in which a
READ or WRITE opens its row and REFRESH closes all banks.

The refresh counter reloads from TIMING1[23:8] (clk_core cycles). It runs while the launcher is in
RUN and no crossing is held. Each expiry sends one refresh tick to the scrubber and sets the one
pending REFRESH, which enters the operation register once one operation has left the full
operation FIFO. At a legal TIMING1[23:8] (interface specification, section 4.2) each expiry
therefore sends one REFRESH operation. Below the smallest legal value an expiry that finds the last
REFRESH still pending is merged with it.

A write-buffer line has two flags, waiting for B (AXI writes only) and waiting for drive. The
launcher returns a Gray count of WRITE bursts driven. Each step of it frees the oldest issued write
in a FIFO of issue order, which also clears the drive flag of its line. A line is free when both
flags are clear. A write slot stays valid until its WRITE is reported driven, so that it can be
replayed after a memory reset.

The life of each kind of entry is listed below.

.. list-table:: Entry life
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - States and end
   * - AXI read
     - Read-ready, then READ issued. Freed when its first READ decodes without DE or when its
       retry decodes. On DE it becomes read-ready again with the retry flag.
   * - Full-line write
     - Waits for its W beats, becomes write-ready at the full-line report (B OKAY sent), issues
       its WRITE, and is freed when the burst is reported driven.
   * - RMW
     - Waits for its W beats, becomes read-ready at the partial report and issues its merge read.
       A result without DE makes it write-ready (B OKAY), and it is freed when its WRITE is
       driven. On DE it is freed at once, its line is released and B is SLVERR.
   * - Scrub
     - Read-ready, then READ issued. On CE it becomes write-ready and is freed when its
       write-back is driven. On NONE or DE it is freed with its line.

3.4 Launcher
------------

The launcher is a sequence of modes on clk_mem. They are listed in the order in which they
normally run.

.. list-table:: Launcher modes
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Action and exit
   * - FLUSH
     - Entered at a memory reset and whenever the synchronised crossing hold is set, which the
       core does from a core reset on, after the burst in progress. Waits until the data of its
       last READ has landed (CL + 14 cycles), issues PRECHARGE ALL if a bank is open, clears the
       WRITE count, then sets flush_done and clears the lanes. Leaves when the hold has fallen.
   * - IDLE
     - Waits for the synchronised CTRL.ENABLE, then goes to INIT.
   * - INIT
     - Raises CKE. Waits TIMING2[15:0] cycles for a cold start, or 256 cycles otherwise. Then
       PRECHARGE ALL, eight AUTO REFRESH tRFC apart, and LOAD MODE REGISTER (BL8, sequential, CL).
       Goes to CAL unless calibration is done at the CL now set, else to FILL when a fill is due,
       else to RUN.
   * - CAL
     - Read calibration (section 3.5). Then FILL when a fill is due, else RUN.
   * - FILL
     - Writes zero codewords to lines 0 to FILL_LINES - 1 in line order, then RUN.
   * - RUN
     - Executes the operation FIFO strictly in order. Clearing CTRL.ENABLE returns it to IDLE once
       the FIFO is empty and the last command has finished.

The launcher keeps three flags, cleared by rst_core_n, which record that the first initialization,
the calibration and the fill are done, and it keeps the CL at which the calibration ran (values of
TIMING0[1:0] other than 3 count as 2). The lane delays follow CL (section 12.7), so an
initialization at the other CL also clears the calibration flag when it ends, and calibrates
again. STATUS.CAL_DONE reads 0 until that calibration ends. A cold start (power-up wait) and a fill
run only in the first initialization after a core reset, and only when CTRL.COLD or CTRL.FILL asks
for them. A memory reset before that initialization has finished repeats it whole, the power-up
wait of a cold start included, and calibration and the fill follow. A memory reset after it, in
CAL or FILL, restarts warm, calibrates again if calibration had not finished, and runs no fill,
so FILL_DONE stays 0 until the next core reset. In CAL and FILL the launcher's own refresh timer
expires every TIMING2[31:16] + 1 clk_mem cycles (781 cycles, 7.81 us, by default), because it
counts the field down to 0 inclusive. An expiry sets the one pending REFRESH, which goes to the
executor ahead of the sequencer's next operation once the executor is free. An expiry that finds it
still pending, or that comes in the cycle that sends it, is merged with it, so each expiry issues
one AUTO REFRESH only at fields from the bound that the interface specification, section 4.2,
gives. The field must be at least tRFC and at least 2 (same section). Smaller values are outside
the specification: the timer runs on while a REFRESH executes, so the next REFRESH is due whenever
the executor is free, the sequencer never issues, and calibration and the fill never end. In RUN
refresh comes only as REFRESH operations from the scheduler.

Each READ or WRITE becomes a PRECHARGE if another row of its bank is open, an ACTIVE if the bank is
closed, and then the column command. Rows stay open after an access (open page). A REFRESH is a
PRECHARGE ALL if any bank is open, then AUTO REFRESH. The distances that the counters enforce are
listed below, in clk_mem cycles.

.. list-table:: Command distances
   :header-rows: 1
   :widths: 40 20 40

   * - From, to
     - Distance
     - Source
   * - ACTIVE to READ or WRITE
     - tRCD
     - TIMING0[7:4]
   * - ACTIVE to PRECHARGE
     - tRAS
     - TIMING0[20:16]
   * - ACTIVE to ACTIVE, same bank
     - tRC
     - TIMING0[25:21]
   * - PRECHARGE to ACTIVE or AUTO REFRESH
     - tRP
     - TIMING0[11:8]
   * - AUTO REFRESH to any command
     - tRFC
     - TIMING1[7:0]
   * - LOAD MODE REGISTER to any command
     - tMRD
     - TIMING0[29:26]
   * - READ or WRITE to next column command
     - 8
     - BL8
   * - READ to PRECHARGE
     - 8
     - BL8
   * - WRITE to PRECHARGE
     - tWR + 7
     - TIMING0[15:12] after the last beat
   * - READ to WRITE (tRTW)
     - max(CL + 9, d_max + 11)
     - section 12.6

A field of 0 in the distances above acts as 1; the two refresh intervals follow their own rules
(above, and interface specification, section 4.2). CL is 3 when TIMING0[1:0] is 3 and 2 for any other value.

A WRITE is committed three cycles before its command, when its column and turnaround distances
allow. The launcher then reads port B one beat per cycle, and the encoded beat is registered into
the DQ output registers two cycles later. Beat 0 leaves with the WRITE command and beats 1 to 7
follow in the next seven cycles. The output enables are high for exactly those eight cycles. DQM
carries the beat's mask during a write. It is low from a READ command through cycle READ + CL + 7,
and high otherwise, because the read DQM latency is two cycles. A burst counts as driven one cycle
after its last beat has left, and the count crosses to the scheduler as a 6-bit Gray code. Only
WRITE operations from the FIFO count, never calibration or fill writes.

Every READ toggles tok_rise on the clk_mem edge that puts the READ on the pins. tok_fall copies it
on the following falling edge. Both go to the three lanes.

The launcher and the write path keep clk_mem copies of TIMING0, TIMING1[7:0], TIMING2, FILL_LINES,
CTRL.COLD and CTRL.FILL. The copies load in every clk_mem cycle in which the launcher is in IDLE or
has finished its FLUSH, and they are frozen from INIT to the end of the next FLUSH. rst_core_n does
not clear them, so a core reset cannot change a setting under a running burst. The INJECT copy
loads whenever the synchronised CTRL.INJ_ARM is 0 or the launcher idles, except while an armed beat
is being read from port B, so a burst keeps its injection when a core reset clears INJ_ARM and
INJECT under it.

3.5 Read capture and calibration
--------------------------------

Each lane has a capture register on every rising rck edge, four token synchronisers and a capture
FIFO of sixteen 32-bit words, whose depth section 16.3 derives. All four synchronisers sample on the
rising rck edge. They take tok_rise, tok_fall, and copies of tok_rise and tok_fall that pass the
lane's two delay segments (rise_delayed and fall_delayed, section 3.5.1). The delayed copies serve
the phase measurement alone. Each lane has its own pair of token registers in the launcher
(tok_rise[N] on the rising clk_mem edge, tok_fall[N] on the falling one), placed beside the lane's
synchronisers, so that a token and its delayed copy share their launch and route and differ by the
segment alone. After a lane reset, toggles are ignored for three rck cycles.

A READ's toggle of the chosen token opens the lane's capture window. The first beat pushed is the
DQ sampled 2 + d rck edges after the edge at which the first synchroniser stage sampled the
toggle, where d (0 to 3) is the lane delay. A window is exactly eight beats, and the next window may
start right after the eighth beat, which lets READs come eight cycles apart. E0 pops a beat when all
three FIFOs hold one.

Read calibration runs after the first initialization that follows a core reset, and after an
initialization at another CL than the last calibration (section 3.4). Its steps are listed below.

.. list-table:: Calibration steps
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Action
   * - Delay line
     - The launcher finds the delay code at which four delay segments in series span one clk_mem
       period (section 3.5.1). Each lane segment then takes the select that makes it a quarter
       period.
   * - Pattern
     - One WRITE of the fixed pattern to the reserved line. Byte b of device d is
       ({d[3:0], b[2:0], d[0] ^ b[0]}) XOR 8'hA5, so every device byte differs between beats and
       between devices.
   * - Phase measurement
     - 64 tokens, eight cycles apart, without READs. For each rising tok_rise transition (32 of the
       64 toggles) the lane notes whether rise_delayed was seen in the same rck cycle as tok_rise
       and fall_delayed in a later one. Such a transition is a vote for tok_rise. The vote count
       clears when the measurement starts.
   * - Edge choice
     - A lane uses tok_rise when at least 16 of the 32 rising transitions voted for it, and
       tok_fall otherwise.
   * - Trials
     - For each delay 0 to 3, eight READs of the reserved line. In every window each device's
       byte of each beat is compared with the pattern.
   * - Choice
     - A delay passes when it saw reads and at least two of the lane's four devices matched all
       eight beats of every read. The lane takes the smallest passing delay. When none passes, the
       lane keeps delay 0 and its fail flag, pushes no beat into its capture FIFO, and raises
       CAL_FAIL.

The results (delay, edge, fail flag and the devices that matched) are registers in the lane's rck
domain. Only rst_core_n clears them, a later calibration replaces them, and they are read as static
values while CAL_DONE is 1. The fail flag is set by rst_core_n and when the phase measurement
starts, and cleared only when a delay passes at the choice, so a lane whose rck is missing reports
a failure and raises CAL_FAIL. A failed lane pushes no beat and is declared dead (section 16). Its
monitor declares a lane without rck when calibration ends, and the backstop declares a lane whose
rck runs at the first read, before any beat of that read leaves. Its reads end with SLVERR, and
software treats a lane failure as a fault of the board. A lane whose rck stops before a later
calibration keeps its earlier results, and its rck monitor declares it dead once CAL_DONE is 1
again (section 16.2).

A slipped lane replaces four symbols in each codeword, and about a fifth of such patterns decode
as a wrong correction, so calibration margin, not the code, protects against slips. Section 13.6
derives the margin of the chosen token.

3.5.1 Delay line
----------------

A delay segment (wrapper ``mctl_delay_segment``, ports in, select[5:0] and out) is a chain of 63
sg13g2_buf_1 stages with taps 0 (the input) to 63 (after stage 63), and a 64-to-1 tree of three
levels of sg13g2_mux4_1 (16, 4 and 1 cells) that passes tap select to out. Its delay is the three
mux levels plus select stages. Both cell types are instantiated as kit cells, so every segment has
the same structure. The layout flow keeps them unchanged (dont_touch) and places each segment's
cells together, the lane segments beside the lane's token synchronisers. The delays below are
taken from the kit's Liberty at about 5 fF of load and 0.1 ns of input slew.

.. list-table:: Delay segment figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - Stage (sg13g2_buf_1), t
     - 0.13 ns
     - 0.068 ns
   * - Mux level (sg13g2_mux4_1)
     - 0.30 ns
     - 0.14 ns
   * - Segment at select 0
     - 0.9 ns
     - 0.42 ns
   * - Segment at select 63
     - 9.1 ns
     - 4.7 ns
   * - Select for a quarter period
     - about 12
     - about 31

The master line in the launcher (clk_mem) is four segments in series. A probe register toggles on
every rising clk_mem edge while the line is measured and drives the line, and a two-flop
synchroniser on clk_mem samples the line's output. The probe's own value passes two more registers
beside it. A sample is "long" when the synchroniser output differs from that copy, which happens
when the line's delay plus the probe's clock-to-output and the sampler's setup exceeds one period
(and stays under two). Only samples of a rising probe transition count.

The delay code n (0 to 251) sets segment i of the master line to select s + 1 for i < k and to s
otherwise, where n = 4 s + k, so each step of n adds about one stage to the line. At each code the
launcher waits four cycles and then takes eight rising samples (16 cycles). A code is long when at
least four of its eight samples are long. The search starts at code 0, which must read at most one
long sample, and steps up by 32 codes (eight stages in every segment, 4.2 ns of line at the slow
corner) until a code is long, with code 251 as the last step. A step is shorter than a period, so
the line cannot pass from short to two periods in one step. A binary search between the last short
and the first long code then takes at most five more codes, and its first long code is the delay
code n*. The search takes about 12 codes at the fast corner and 7 at the slow one, 2.5 us at
most. Each lane segment takes select (n* + 6) / 4, rounded down, at most 63. The offset adds about four stages of the line for the
probe's clock-to-output and the sampler's setup, which the measurement includes and the lane
segments do not (about 0.5 ns slow and 0.25 ns fast, four to five stages at both corners), and two
for the rounding.

The line has failed when code 0 reads more than one long sample (a stuck sampler or line) or when no
code up to 251 is long. STATUS.DLINE_FAIL is then set and CAL_FAIL raised, n* is set to the typical
corner's code 76 (select 20) and calibration goes on.

The line is measured at the start of every calibration. Outside the measurement the probe holds
still. The delay code and the lane select are cleared by a core reset (as seen by clk_mem) and kept
through a memory reset, like CAL_DONE, so CAL_RESULT stays whole through a memory reset. A memory
reset during calibration restarts calibration from the delay line.

3.5.2 Phase measurement
-----------------------

Let p be the time of a tok_rise toggle at the lane's synchronisers after the last rising rck edge,
with T = 10 ns. tok_fall toggles at p + T/2 (the falling clk_mem edge), rise_delayed at p + D1 and
fall_delayed at p + T/2 + D2, where D1 and D2 are the delays of the lane's two segments, each about
T/4. Counted from the rck cycle in which tok_rise is seen, rise_delayed is seen one cycle later
exactly when p > T - D1, and fall_delayed one cycle later exactly when p > T/2 - D2. A rising
transition therefore votes for tok_rise when T/2 - D2 < p < T - D1, which with D1 = D2 = T/4 is the
middle half of the period, where tok_rise keeps at least T/4 from both rck edges. Outside it
tok_fall keeps at least T/4.

When the toggle lies within the samplers' aperture of an rck edge (p near 0), tok_rise may be seen
one cycle early or late. Seen early, p counts as nearly T and rise_delayed comes a cycle later.
Seen late, p counts as nearly 0 and fall_delayed comes in the same cycle. Both readings vote against
tok_rise, whose margin is then near 0, and tok_fall keeps about T/2. Near the two vote boundaries
the votes may split, and either token then keeps about T/4.

Only rising transitions are measured, because the cells' rise and fall delays differ (the mux4
levels by about 0.03 ns each at the slow corner). The master line and the lanes then measure the
same transition, and the tokens that open windows are not delayed at all.

3.6 Read pipeline
-----------------

Decoding takes five clk_core edges from the crossing FIFO to the AXI R register. The registers at
each edge are listed below.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - E0
     - aligned 96-bit beat popped from the three lane FIFOs
   * - E1
     - syndromes S0 to S3 of each codeword, data symbols 4 to 11
   * - E2
     - search coefficients D, N1, N2, value terms A and B, flags (all zero, two errors,
       coefficients valid)
   * - E3
     - roots over 15 positions, error values, corrected 64-bit data, class, count and corrected
       positions
   * - E4
     - AXI R register (bypass) or return-buffer write, line result registers, merge or write-back
       data for the write buffer

The two-error locator is searched as D + N1 x + N2 x^2 with D = S1^2 + S0 S2, N1 = S1 S2 + S0 S3 and
N2 = S1 S3 + S2^2, and the search needs no division. The error value at X = a^j is A X + B with
A = S0 D / N1 and B = (S1^3 + S0^2 S3) / N1. With D = 0 the same search runs on S0 + S1 x and the
value is S0. The result is bit-exact with the closed form of section 8.3.

The return buffer holds 32 lines in two 256x32 macros. Each R-order slot keeps the burst (ID,
offset, length, size, wrap, illegal flag), a count of leading line beats that are final, and an
8-bit mask of beats that leave with SLVERR. The bypass is decided once per line at beat 0. The
whole line may bypass only when it is a first read, beat 0 is not DE, its slot is the head of the
R order with nothing of it sent, the R register is free, and the burst is INCR or WRAP of eight
beats of eight bytes starting at offset 0. A later beat bypasses only while the R register is free
and no beat of the line went to the buffer. The first beat that cannot bypass ends the bypass for
the rest of the line. Buffer beats have priority into the R register, which keeps the beats in
order.

Narrow or shorter bursts always go through the buffer. The R generator walks the burst's
addresses over the buffered line (INCR in aligned steps of the size, WRAP within (len + 1) << size
bytes) and sends the 64-bit word of the line beat addr[5:3] for every transfer. A beat is sent when
its line beat is final. A slot is freed when its last R beat has been loaded and its whole line is
final.

A first read that decodes DE stops its line at the first DE beat. Later beats of that read are
dropped. The retry writes the buffer only from that beat on, and R resumes there. No beat is
ever sent twice. A beat that is DE again in the retry leaves with SLVERR and zero data.

After beat 7 leaves E3, the read path reports the line result to the scheduler and the scrubber.
The class is NONE, CE or DE for the scheduler. For the scrubber, DE on a retry, an RMW read or a
scrub read is UE. The beat mask marks beats with a correction or a detection, the device is the
lowest corrected position in the line (F for none), and the count is the sum of corrected symbols.
An RMW or scrub result is reported only after its last write into the write buffer.

3.7 Scrubber
------------

The patrol walk visits lines 0 to 22'h3FFFFE in order and wraps. One line becomes due every
SCRUB.PATROL_DIV refresh intervals (0 acts as 1), at the refresh tick that ends the period. A due
line takes the next free queue slot ahead of AR, and load cannot starve it while the master takes
its write responses. A scrub is accepted only with a free write-buffer line, and a master that
holds bready low keeps all 32, so no patrol or hotspot line is accepted until it takes them. A
due line stays due until the
scheduler accepts it, in any cycle, a refresh tick included. A line accepted on the tick that
makes the next line due settles the earlier line, and the next line is due at once. At most one
line is due at a time. Each period runs from the cycle after one period-ending tick up to and
including the next, and accepts at most one patrol line. A write to PATROL_DIV acts at the next
tick, and a period whose count has already reached the new value ends there. The walk reads the CE
table once per region and skips a retired region whole. A region that retires while the walk is
in it is left at once, and the walk goes on at the first line of the next region that is not
retired. Patrol starts only while the controller runs (STATUS.READY).

The hotspot walk gives hot regions extra visits. Hot regions take turns line by line, one line of a
region and then the next hot region in table order at the same offset. The offset moves on when the
turn wraps past region 255. A hotspot line is requested only while budget is left (below) and the
queue held fewer than QUEUE_DEPTH / 2 entries three cycles earlier, since the occupancy count and
the request register each take a cycle. A hotspot line can therefore be accepted with up to
QUEUE_DEPTH / 2 + 2 entries in the queue. It is accepted only in a cycle in which neither AW nor
AR can be. A due patrol line replaces a waiting hotspot request.

The budget counts hotspot lines by windows of refresh ticks:

* The budget is 0 after a core reset, and the window count starts at 0. The count moves on at
  every refresh tick. The reload tick is the tick at which SCRUB.HOT_WINDOW ticks (0 acts as 1)
  have passed since the last reload or core reset. It ends the window, restarts the count and
  loads the budget with SCRUB.HOT_QUOTA as it stands in that cycle.
* A window holds every clk_core cycle from the cycle after one reload tick up to and including
  the next reload tick. The first window starts at the core reset.
* Every hotspot line is charged to the window of the cycle in which the scheduler accepts it, a
  tick cycle included. A line accepted on an inner tick takes one from the running window's
  budget. A line accepted on the reload tick is charged to the window that this tick ends, and the
  new window starts with the whole HOT_QUOTA.
* The request register loads only in cycles that accept no request. It offers a hotspot line only
  if the budget of the next cycle is not spent, which is HOT_QUOTA on a reload tick and the
  present budget in any other cycle. An offered line therefore always finds budget left, and no
  line is accepted without being charged.
* A window accepts at most the HOT_QUOTA loaded at the reload tick that started it. The first
  window after a core reset accepts none, and with HOT_QUOTA 0 no hotspot line is accepted after
  the next reload tick.
* A write to SCRUB changes the quota of the next reload and the length of the running window. A
  window whose count has already reached the new HOT_WINDOW ends at the next tick. The running
  budget is kept.

Line results enter a two-entry queue. The bookkeeping takes one line at a time. A CE or UE line
reads the region's table entry and writes it back. A CE line adds its corrected-symbol count,
records its device and sets the hot bit at the threshold. A UE line sets the retired bit and leaves
the count and the device as they were. This takes six clk_core cycles, or four when the previous line was
in the same region and its entry is taken from a bypass register. A DE line is only logged. The
table entry holds a 10-bit saturating CE count, a hot bit, a retired bit and the device of the
last CE. The retired state is kept only in this bit, which the walks read once per region. The
table port serves, in priority, the clear walk, the bookkeeping, the CE_DATA register and the
region reads of the walks. After a core reset both macros are written with empty entries over 256
cycles before any line result is taken.

3.8 Register port
-----------------

The AHB-Lite slave runs on hclk. Each access captures its address, direction and byte strobes in
the address phase and its write data one cycle later, then toggles a request to clk_core. The
held words are stable while clk_core samples them. In clk_core the register file performs the
access one cycle after the toggle is seen and toggles an acknowledge back, with read data held
for hclk. The AHB data phase takes wait states until the acknowledge arrives, six in a unit test at
the nominal clocks. A register write has taken effect in clk_core before its access completes.
IDLE and BUSY transfers get a zero-wait OKAY. While the core is in reset as hclk sees it, an access
is not launched and ends with a two-cycle ERROR. The acknowledge toggle and the taken bit in
clk_core have no reset; the request toggle and the hclk side of the acknowledge are cleared by
hresetn. While either side is in reset, as clk_core sees it through its synchronised levels, the
core sets the acknowledge equal to the request, which drops a pending request. A request toggle
that hresetn makes can reach clk_core one edge before h_up falls, and starts no register access,
since an access is carried out only while h_up is high. With each acknowledge the core returns a taken
bit (ack_taken), loaded where the toggle moves and held like the read data. A launched access
always waits for the acknowledge and ends with OKAY when the core carried it out and with a
two-cycle ERROR when a reset dropped it, so a core reset of any length, also one that hclk's copy
of the core reset misses, never ends an access with the wrong response. The bus hangs only while
clk_core is stopped. The interrupt is a clk_core level, synchronised into hclk.

4 Memories
==========

The seven macros are the kit's own. Their use is listed below.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 24 32 14 30

   * - Instance
     - Macro
     - Size (um)
     - Contents and ports
   * - u_wpath/u_wbuf_lo, u_wpath/u_wbuf_hi
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - Write-buffer data, low and high word of 32 lines x 8 beats. A writes on clk_core, B reads
       on clk_mem.
   * - u_wpath/u_wbuf_tag
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 420.0 x 137.0
     - Write-buffer byte tags (bits 7:0 used). A reads and writes on clk_core, B reads on clk_mem.
   * - u_rpath/u_rbuf_lo, u_rpath/u_rbuf_hi
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - Return buffer, low and high word of 32 lines x 8 beats. A writes and B reads, both on
       clk_core.
   * - u_scrub/u_ce_table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.8
     - CE table, one entry per region, on clk_core
   * - u_scrub/u_event_log
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - event log, 256 entries of 48 bits, on clk_core

The macro instance inside every wrapper is named ``u_ram``. The access time at the slow corner is
5.3 ns. Every DOUT is therefore registered at the macro's pins with no logic between, and read data
is usable after the second edge. A_DLY and B_DLY are tied to 1 and the BIST pins are tied off. These
ties (about 870 BIST and DLY pins and about 290 unused port inputs) and the delay cells that SRAM
input hold needs at the fast corner (about 450 nets, since the input hold of about 0.96 ns exceeds
a flop's 0.47 ns clock-to-Q) come to about 1,600 cells. They are in the cell budget, and their room
is in the macro channels.

5 Clock-domain crossings
========================

Every crossing is listed below. Each crossing path is bounded by set_max_delay of 7.5 ns (6.25 ns
in release 2.0, section 15.7) with set_false_path -hold. The delayed token copies are bounded
through tap 0 of their lane segment, because the longest tap (select 63) is longer than a period by
design. The paths through the segment's stages are cut by disabling its first stage, and the read
token check measures the segments on the layout (section 13.6). The bits of a Gray pointer bus must
arrive within 1.0 ns of each other.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 14 14 42 30

   * - From
     - To
     - Signals
     - Scheme
   * - clk_core
     - clk_mem
     - operation FIFO words and write pointer
     - words qualified by the synchronised Gray pointer
   * - clk_mem
     - clk_core
     - operation FIFO read pointer, count of WRITE bursts driven
     - Gray synchroniser
   * - clk_mem
     - clk_core
     - flush_done, launcher status levels (run, init, calibration, fill, idle), memory reset
       level (mem_rst_n)
     - two-flop synchroniser
   * - clk_core
     - clk_mem
     - xing_hold, CTRL.ENABLE, CTRL.INJ_ARM
     - two-flop synchroniser
   * - clk_mem
     - rckN
     - tok_rise and tok_fall, directly and through the lane's delay segments
     - two-flop synchroniser
   * - clk_mem
     - rckN
     - lane_clear_n
     - reset synchroniser
   * - rckN
     - clk_core
     - capture FIFO words and write pointer
     - words qualified by the synchronised Gray pointer
   * - clk_core
     - rckN
     - capture FIFO read pointer
     - Gray synchroniser
   * - hclk
     - clk_core
     - register request toggle, held address, direction, strobes and write data
     - toggle synchroniser, words qualified
   * - hclk
     - clk_core
     - AHB reset level (h_rst_n)
     - two-flop synchroniser
   * - clk_core
     - hclk
     - acknowledge toggle, held read data and taken bit, interrupt level, core reset level
       (core_rst_n)
     - toggle synchroniser with qualified words, level synchroniser
   * - clk_core
     - clk_mem, rckN
     - TIMING0, TIMING1, TIMING2, FILL_LINES, CTRL.COLD, CTRL.FILL, INJECT
     - static, copied only while the launcher idles or INJ_ARM is 0
   * - clk_mem
     - rckN
     - cal_mode, cal_measure, cal_trial, cal_choose
     - static, changed only with settle waits of 16 cycles around them
   * - clk_mem
     - rckN
     - lane delay select
     - static, loaded once the master line has been measured, before the phase measurement
   * - clk_mem
     - clk_core
     - delay code, delay line fail flag
     - static, set before the pattern write and read only after CAL_DONE
   * - rckN
     - clk_core
     - lane delay, edge, fail flag, matching devices
     - static, read only after CAL_DONE
   * - rckN
     - clk_mem
     - lane delay, for the read-to-write turnaround
     - static, taken only while the launcher is outside RUN, after calibration has chosen
   * - reset ports
     - every domain whose registers they clear
     - reset release
     - reset synchroniser

Note that cal_measure and cal_choose are clk_mem levels used without a synchroniser in the rck
domain. They are static by construction (each changes only after a settle wait, and the lane takes
its results while the level holds), and the crossing check lists them as static.

The master delay line's sampler (section 3.5.1) samples a clk_mem signal near its own clk_mem edge
on purpose. It is a two-flop synchroniser whose first stage has a false path from the probe and the
delay code. Only its second stage is read, and an assertion checks that the code holds from four
cycles before every counted sample.

6 Resets of one domain
======================

A reset of one domain alone acts as listed below. While a domain is in reset, no port behind it
accepts a transfer.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_core_n
     - The queue, buffers, registers, counters, CE table and log are cleared and AXI ready is low.
       The launcher sees the reset as the synchronised crossing hold (section 2.3) and runs on
       until it rises, so the operation under way, or one taken from the operation FIFO by then,
       may still issue commands, and a WRITE committed by then is driven whole. It then finishes
       the burst in progress, drops operations that have not started, waits for its last READ to
       land, precharges all banks and idles. Only then does it acknowledge, so the core sides of the
       crossing FIFOs are cleared after the last beat has landed. The calibration results and the
       launcher's flags are cleared. Writes that had B but whose burst had not been driven are
       lost, and every line holds either its old or its new content. After release software must
       configure and enable again, which runs a warm initialization and calibration.
   * - rst_mem_n
     - The launcher, output registers and lanes are cleared. The outputs go idle at once (CKE
       low, cs_n high, dq_oe low, DQM high). The core sees the reset as its synchronised level
       mem_up_core (section 2.3) and runs on until it falls. It then keeps every write that got B
       until its burst is reported driven, answers every AXI read that the queue has taken in R
       order with SLVERR for the beats not yet sent, serves an AR still in the two-deep stage after
       recovery with its data, sends merge and scrub READs again later, and holds AXI ready low.
       After release the launcher runs FLUSH and a warm initialization, the scheduler replays the
       unreported writes in their original order, and AXI is accepted again. The calibration
       results and the clk_core registers are kept.
   * - hresetn
     - The AHB front end is cleared. A register access in flight either completed in clk_core or
       never started. Configuration and counters keep their values.

During the replay REFRESH may come between replayed WRITEs, and new requests are accepted, but the
picker issues nothing new until the replay has been pushed.

No refresh is issued while rst_core_n or rst_mem_n is asserted, nor while the launcher idles, so
the data is kept only if the time without refresh stays under eight refresh intervals (section
12.10). A memory reset before the first initialization after a core reset has finished repeats
that initialization, and calibration and the fill follow. A memory reset during CAL or FILL ends the
fill. FILL_DONE then stays 0 and the fill is not resumed until the next core reset (section 3.4).

A warm initialization waits 256 clk_mem cycles with CKE high, then issues PRECHARGE ALL, eight AUTO
REFRESH and LOAD MODE REGISTER, without the power-up wait.

The AHB front end is released two hclk cycles after hresetn rises, through its reset synchroniser.
While it is in reset it drives ahb_readyout low, so an address phase started in the first cycle after
hresetn rises is held by the master until the front end is out of reset, and is then taken. Note that
AHB-Lite asks for HREADYOUT high during reset. It is low here because no transfer can be in progress
while hresetn is asserted, and a high level would let the master's first transfer pass unseen.

7 Error handling
================

7.1 Error classes
-----------------

The error classes and their minimal actions follow the reference document "Space Memory &
Interconnect for Spacecraft Electronics", section "Handling strategy", and its scrubbing, quota and
containment rules follow its section "Scrubbing & fault containment". The classes of this design
are listed below.

.. list-table:: Error classes
   :header-rows: 1
   :widths: 8 32 60

   * - Class
     - Detection
     - Action
   * - CE
     - one or two symbol errors in every erroneous codeword of the line, all corrected
     - The data is corrected and the region's CE count grows by the line's corrected-symbol
       count. One event is logged per line unless the device repeats. The region becomes hot at
       the threshold.
   * - DE
     - non-zero syndromes and no consistent locator in some codeword of a first AXI read
     - The read is issued once more. The DE is counted and logged with action "retry issued".
   * - UE
     - DE again on the retry, or DE in an RMW or scrub read
     - The beat gets SLVERR, or for an RMW the line is not written and B is SLVERR, or for a
       scrub there is no write-back. The region is marked retired, and the UE is counted, logged
       and signalled by interrupt.

A line's class is DE if any beat is DE, else CE if any beat is CE, else NONE. A DE in any beat
cancels the whole line's RMW write or scrub write-back, so suspect data is never given fresh
parity. The action by source is listed below.

.. list-table:: Action by source and class
   :header-rows: 1
   :widths: 14 24 24 38

   * - Source
     - CE
     - DE
     - Logged action code
   * - read
     - data corrected
     - retry issued
     - CE 0 (corrected), DE 1 (retry issued)
   * - retry
     - data corrected
     - UE, beat SLVERR, region retired
     - CE 0, UE 3 (region retired)
   * - RMW
     - merged and written
     - UE, write cancelled, B SLVERR, region retired
     - CE 0, UE 2 (write cancelled)
   * - scrub
     - written back
     - UE, write-back cancelled, region retired
     - CE 4 (written back), UE 2 (write cancelled)

A line without error is never logged. A retired region is marked in the table and skipped by both
walks. AXI requests to it are still served.

7.2 Scrub quota, hotspot and retire rules
-----------------------------------------

Patrol scrubbing visits every line outside retired regions at one line every PATROL_DIV refresh
intervals, by default one line per 7.8 us. Load cannot lower the rate while the master takes its
write responses, because a due line takes the next free queue slot ahead of AR and is accepted
long before its period ends. A master that holds bready low holds every write-buffer line, and no
scrub is accepted until it takes its responses (section 3.7). A line still waiting
when the next period ends is merged with the next one. A whole pass of 4,194,303 lines
then takes about 32.7 s (derived). A region becomes hot when its CE count reaches HOT_THRESHOLD
(16 by default). Its hot bit then stays set until a core reset, and IRQ_STATUS.HOTSPOT is raised
once. Hot regions get extra visits, bounded by HOT_QUOTA lines (8) per window of HOT_WINDOW
refresh intervals (64) and gated by queue occupancy below half. The bound holds in every window.
Every accepted hotspot line is charged to the window of the cycle that accepts it, and a line
accepted on the tick that ends a window is charged to that window (3.7). Patrol lines are not
charged to the budget, and each patrol period accepts at most one. A region is retired at its first
UE, which raises IRQ_STATUS.RETIRE once.

7.3 Event log
-------------

The event log is circular, 256 entries of 48 bits, and holds one entry per line event. The entry
holds the timestamp in refresh intervals (counted in RUN since the last core reset, wrapping at 16
bits), the class, the source, the region, the beat mask, the failing device, the line's
corrected-symbol count and the action. The layout is given in the interface specification.

A CE from the device that the region's table entry holds as its last CE device only adds to the
count, with no entry. When the log is full, a new entry replaces the oldest unread one, except that
a CE never replaces an unread UE, and the CE is dropped. Every entry that is dropped or replaced
increments DROP_COUNT and sets IRQ_STATUS.DROPPED.

8 RS(12,8) code
===============

8.1 Field and generator
-----------------------

The field is GF(16) with the primitive polynomial x^4 + x + 1 (0x13) and a = 2. The code is
RS(12,8) with t = 2 and the generator roots a^0 to a^3:

   g(x) = (x + 1)(x + a)(x + a^2)(x + a^3) = x^4 + a^12 x^3 + a^4 x^2 + x + a^6

which is the coefficient vector (g0 .. g4) = (12, 1, 3, 15, 1). A codeword has symbols c[0] to
c[11], c[j] being the coefficient of x^j. It is systematic, with data at positions 4 to 11 and
parity at 0 to 3, c(x) = m(x) x^4 + (m(x) x^4 mod g(x)) with m(x) = sum of d[k] x^k, so
c[4 + k] = d[k].

8.2 Symbol to device map
------------------------

A 64-bit AXI beat D[63:0] forms two codewords. Codeword A carries D[31:0] and codeword B carries
D[63:32]. Data symbol k of A is D[4k+3:4k] and data symbol k of B is D[32+4k+3:32+4k]. The
devices carry the symbols as listed below.

.. list-table:: Symbol to device map
   :header-rows: 1
   :widths: 14 14 22 50

   * - Device d
     - Lane
     - Pins
     - Contents
   * - 0 to 3
     - 0
     - lane0_dq[8(d%4)+7 : 8(d%4)]
     - parity c[d] of A (low nibble) and of B (high nibble)
   * - 4 to 7
     - 1
     - lane1_dq[8(d%4)+7 : 8(d%4)]
     - data c[d] of A (low nibble) and of B (high nibble)
   * - 8 to 11
     - 2
     - lane2_dq[8(d%4)+7 : 8(d%4)]
     - data c[d] of A (low nibble) and of B (high nibble)

The bus word is W[95:0] = {lane2_dq, lane1_dq, lane0_dq}, device d is W[8d+7:8d], and
laneL_dqm[d%4] masks device d. Every codeword spreads over all three lanes, and the decoder needs all
96 bits at once.

8.3 Decoder classification
--------------------------

The syndromes are S_i = c(a^i) of the received word for i = 0 to 3. Each codeword is classified by
the closed form below, which the reference model and the RTL share bit for bit.

1. All S_i are 0. The class is NONE and the data is as received.
2. D = S1 S1 + S0 S2 is not 0 (two-error hypothesis). Then L1 = (S1 S2 + S0 S3) / D and
   L2 = (S1 S3 + S2 S2) / D. Position j (0 to 11) is an error position when
   1 + L1 a^-j + L2 a^-2j = 0. With exactly two positions j1 < j2, X1 = a^j1 and X2 = a^j2,
   Y1 = (S1 + S0 X2) / (X1 + X2) and Y2 = S0 + Y1 must both be non-zero. The class is then CE with
   two corrected symbols. Otherwise it is DE.
3. D is 0 (one-error hypothesis). S0 must be non-zero, X = S1 / S0 must equal a^j with j in 0 to
   11, and S2 = S1 X and S3 = S2 X must hold. The class is then CE with one corrected symbol
   (c[j] XOR S0). Otherwise it is DE.

A DE codeword keeps its received data symbols. A beat's class is the worse of its two codewords,
and its corrected-symbol count is their sum.

9 Ordering
==========

9.1 Hazards and done for ordering
---------------------------------

In the accepting cycle a request's line address is compared with every valid entry that is not
done for ordering. It then follows the older entries of its line that the table below names, and
it issues only after every entry that it follows is done for ordering.

.. list-table:: Entries followed
   :header-rows: 1
   :widths: 30 70

   * - New entry
     - Older entries of the same line that it follows
   * - read, scrub
     - every full write, RMW and scrub
   * - full write, RMW
     - every entry (read, full write, RMW, scrub)

An entry is done for ordering at the point listed below.

.. list-table:: Done for ordering
   :header-rows: 1
   :widths: 24 76

   * - Entry
     - Done for ordering
   * - full-line write
     - its WRITE has been picked (pick order is SDRAM order)
   * - RMW
     - its WRITE has been picked, or it was cancelled by a DE
   * - scrub
     - its write-back WRITE has been picked, or its decode needed none
   * - read
     - its first read decoded with no DE, or its retry decoded with any result, or a memory
       reset ended it

Because the launcher keeps the issue order, the SDRAM sees this order for each line. A retry can
never see a later write, because a read with a DE is not done until its retry has decoded. A write
behind a read whose retry ends in UE still issues once that retry has decoded. A scrub write-back
can never overwrite a newer write, because later requests to its line follow the scrub until it is
done. Requests to different lines are picked oldest first, except for the row-hit passes bounded by
AGE_CAP.

9.2 Responses
-------------

B of a full-line write is ready when its last beat is in the write buffer. B of a partial write is
ready once its merge read has decoded, with SLVERR on a DE. B responses of all IDs leave through
one in-order queue in AW acceptance order, and a UE of one write is never charged to another. R
returns whole bursts, in AR acceptance order for all IDs, which is stricter than AXI requires.

9.3 Ordering models
-------------------

The request ordering is model-checked with two Murphi models, which run under ``make model``. The
message model covers one line with a read, a full write, a partial write and a scrub, a four-deep
operation FIFO, two beats per line, at most two DE events, the in-order B queue and rst_mem_n with
replay. The pipeline model steps the command queue cycle by cycle with three slots, two lines in
one bank (for row hits and misses), AGE_CAP = 1, a two-deep FIFO and its dependency, age and B
tables. Both check that memory never holds suspect data and holds every acknowledged write when
idle, that the master never sees an R or B it does not expect, that no WRITE leaves from a released
or foreign buffer line, and that every request completes. A message that a state does not expect
is an error.
Each model also runs with each of its rules removed in turn (FAULT 1 to 8 and 1 to 5), and a run
that does not find the resulting error fails. Neither model holds refresh or rst_core_n, and
neither counts time in nanoseconds.

10 Floorplan
============

10.1 Outline
------------

The outline is a 1.5:1 rectangle of width W and height H with its southeast corner notched by
0.35 W x 0.4 H for the PROM and I/O controller, which shares the memory pad bank. The die is a
rectilinear polygon. The core lies 17.76 um (37 sites) inside the east and west edges and 18.9 um
(5 rows) inside the north and south edges, notch walls included. The outline was sized once, at
52% utilization of the first frozen RTL, counted as standard-cell plus macro area over the notched
core area. It has been fixed since then and no longer follows the netlist. Section 12.1 derives the sizes
and gives the frozen outline.

The parts of the outline are named as follows. The south arm is the part west of the notch, below
0.4 H. The north band is the full width above 0.4 H. The narrow arm is the north band above the
notch. The corridor is the north band between the macro column and the narrow arm.

10.2 Regions
------------

The contents of each region are listed below, in the order of the data flow.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - North band, narrow arm
     - AXI AW, W, AR and B slices under their pins on the north edge, the scrubber, and three
       macros against the east edge (section 10.3). At least 100 um of logic corridor is left on
       the arm's west side beside every macro but the lowest.
   * - Corridor
     - R register and R slice under the axi_r pins, scheduler and queue, write-buffer and
       return-buffer control, RMW merge and register file. It holds no macro and is the only
       north-south path past the macro column.
   * - Macro column
     - the four 256x32 macros against the west edge of the north band (section 10.3)
   * - South arm
     - Lane 0 and lane 1 I/O registers and capture FIFOs under their pins on the south edge. Lane
       2 and command registers along the notch wall. Launcher and encoder at the arm's east end,
       beside the command pins. Alignment and decoder in the middle, between the three lanes. No
       macros.
   * - West edge, south arm part
     - AHB pins, hclk, hresetn and the scan ports, with the AHB front end beside them

10.3 Macro placement and channels
---------------------------------

Macros are placed R0 or MX only, never rotated, and are fixed by a script that finds each by its
master and its path. A hard blockage of 10 um surrounds every macro, and a soft placement blockage
of 61 um covers each macro's pin channel. The placement is listed below.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 30 12 58

   * - Macros, from top
     - Orientation
     - Place and channel
   * - u_rbuf_hi, u_rbuf_lo, u_wbuf_hi, u_wbuf_lo
     - R0
     - Stacked against the west core edge from the north core edge down. Each has its pins on its
       bottom edge, facing a 61 um channel below it that opens east into the corridor. The lowest
       channel opens onto the south arm.
   * - u_event_log, u_wbuf_tag, u_ce_table (from bottom)
     - MX
     - Stacked against the east core edge from the notch top up, with the event log at the
       bottom against the notch edge. MX turns their pins up, to face a 61 um channel above each
       that opens west into the arm's corridor.

Because Metal5 is horizontal and TopMetal1 carries only power, no signal crosses a macro from north
to south. Every route past the column uses the corridor.

10.4 Pin edges
--------------

The pins are placed by interface, as listed below.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Pins
   * - North, over the corridor
     - axi_r*, rst_core_n, and clk_core at the corridor's middle
   * - North, over the narrow arm
     - axi_aw*, axi_w*, axi_ar*, axi_b*
   * - South, west half of the south arm
     - lane0_*, rck0
   * - South, east half of the south arm
     - lane1_*, rck1
   * - Notch west wall, from south to north
     - lane 2 byte by byte with rck2 and lane2_ck in the middle, then clk_mem, rst_mem_n and the
       command pins sd_*, nearest to the launcher
   * - West, beside the south arm
     - ahb_*, hclk, hresetn, scan_en, test_mode, scan_in, scan_out

The notch-wall pins are placed one Metal3 spacing inside the wall by the pin script, because the
pin placer treats the notch as an obstruction. Edge pins use Metal3 on vertical edges and Metal2
on horizontal edges.

10.5 Power grid and layers
--------------------------

Signals are routed on Metal1 to Metal5. Power uses Metal1, Metal5, TopMetal1 and TopMetal2. The
grid has Metal1 followpin rails under the rows, tied to TopMetal1 straps (2.2 um wide, 75.6 um
pitch), which TopMetal2 straps of the same size cross. Over every SRAM, Metal5 straps (2.0 um
wide, 12 um pitch) cross the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and connect up
to TopMetal1. The SRAM periphery and array supplies both come from VDD. The block's supply pins are
its TopMetal1 and TopMetal2 straps. The static IR drop limit is 3% per rail.

11 Clock trees
==============

Each clock root is at its pin, and each tree is built for the loads of its domain. The trees are
listed below.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 14 20 46 10 10

   * - Clock
     - Root
     - Structure
     - Skew
     - Insertion
   * - clk_core
     - north edge, corridor middle
     - balanced over the corridor, macro column, narrow arm and south arm
     - 0.7 ns
     - 2.7 ns
   * - clk_mem
     - notch wall
     - One branch point near the south arm's east end. From it the command leaf and one leaf
       group per lane are balanced, and a further branch serves port B of the write-buffer
       macros.
     - 0.5 ns
     - 3.5 ns
   * - rck0 to rck2
     - among the lane's pins
     - Local to the lane, with the capture registers on the earliest leaves.
     - 0.5 ns
     - 3.5 ns
   * - hclk
     - west edge
     - local to the AHB front end
     - none set
     - none set

Each lane's leaf group clocks that lane's output registers and its forwarded-clock cell together.
The forwarded clock leaves through a 2-input mux whose select is clk_mem (A0 tied high, A1 tied
low), which inverts the clock. Its select-to-output delay follows the output register's
clock-to-Q (about 0.5 ns at the slow corner, against about 0.07 ns for a bare inverter), so data
and clock leave the pins together. The three muxes are kept unsized. The clk_core branch point is
at the clk_core pin over the corridor, near the R strip and the scheduler.

The trees behind the clock gates (section 2.4) are built first, gate by gate, and are then held
while each clock's tree above the gates is built, so that the gated registers are balanced with
the rest. The skew and insertion limits above count the gated registers, and the project's clock
tree check follows every register's clock pin back through buffers and gates to its root.

Each lane's token registers (tok_rise[N] on the rising clk_mem edge, tok_fall[N] through an
inverter of the lane's own) hang on that lane's clk_mem leaf group, and the lane's four token
synchronisers on its rck leaves. The ten delay segments of section 3.5.1 are placed as one
identical arrangement of their 84 cells: the 63 stages in a snake over four rows, each row's
second-level mux in its middle and the root mux above. A lane's two segments stand beside a
column that holds its token registers and the first stages of its plain synchronisers, and the
first stages of the delayed synchronisers sit over the root muxes. The master line's four
segments stand together in the launcher's area. This keeps a lane's segments within about 40 ps
of one another and of the master line's quarter (run r09).

12 Sizes and margins
====================

The figures of this section are derived from the requirements, the kit's macro views and typical
cell delays of the slow corner. None rests on a layout or timing run. Figures marked as estimates
rest on assumed cell delays or wire lengths.

12.1 Die and core
-----------------

The macros take 0.542 mm2 (four of 702.8 x 137.0 um, one of 420.0 x 137.0 um, one of 236.8 x
118.8 um and one of 596.5 x 118.8 um). The standard cells are estimated at 0.65 mm2, tie and hold
cells included. At 52% the notched core therefore needs (0.65 + 0.542) / 0.52 = 2.29 mm2. With
margins mx = 17.76 um and my = 18.9 um, the notched core area is

   (W - 2 mx)(W / 1.5 - 2 my) - 0.35 W x 0.4 W / 1.5 = 2.29 mm2

which gives the outline below.

.. list-table:: Derived outline (cells estimated at 0.65 mm2)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Die W x H
     - 2,053 x 1,369 um
   * - Notch
     - 718.5 x 547.4 um
   * - Notched core
     - 2.29 mm2
   * - South arm (core), width x height
     - 1,298.9 x 547.4 um
   * - North band (core) height
     - 783.4 um
   * - Narrow arm width
     - 718.5 um
   * - Corridor width, column edge to narrow arm
     - 596.1 um
   * - Macro column, four macros and four channels
     - 791.9 um
   * - Narrow arm stack, three macros and three channels
     - 557.5 um

The four macros and the three channels between them take 730.9 um of the 783.4 um band, and the
lowest channel reaches 8.5 um into the south arm. Beside the arm's macros the corridor is 122 um
(event log, which needs none), 298.5 um (tag macro) and 481.7 um (CE table).

Together with the macros, the cells of the frozen RTL's netlist (0.663 mm2, counted with their scan
twins) filled 52% of the notched core when the outline was sized. The outline is fixed at these
sizes, so a later change of the netlist moves the utilization and not the die. The floorplan check
reports the utilization at the frozen outline, and fails at any other outline or where the
utilization exceeds the placement density of 60%. The frozen outline is listed below.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Die W x H
     - 2,063.52 x 1,375.92 um
   * - Bounding box of the die
     - 2.839 mm2
   * - Notch
     - 722.40 x 551.88 um
   * - Notched core
     - 2.315 mm2
   * - Utilization when frozen
     - 52%

12.2 SRAM access
----------------

A clk_core read of a macro has 7.5 - 0.25 = 7.25 ns. The slow-corner access of 5.3 ns, its 5%
derate (0.27 ns) and the setup of the capturing flop (about 0.2 ns) leave about 1.5 ns for the
wire from DOUT and the local skew between macro and flop. That is too little for logic with its
wire, and every DOUT is registered at the macro's pins. A read addressed at edge e is usable after
edge e + 1. Port B of the write buffer on clk_mem has 9.7 ns and is registered the same way.

12.3 AXI and AHB ports
----------------------

An AXI input is given 2.8 ns of the 7.5 ns period outside the block, counted from the mean clock
arrival at the registers. The path from the pin to the register's setup therefore has
7.5 - 2.8 - 0.25 = 4.45 ns, and an output has the same 4.45 ns from the register's clock to the
pin. A flop's clock-to-Q (about 0.5 ns), its setup (about 0.2 ns) and a buffered wire of about
1 mm (about 1 ns, estimate) leave about 2.7 ns. A register at the pins meets this with room, while
the logic behind the pins (burst check, acceptance choice, hazard match) needs several nanoseconds
more. Every AXI output therefore comes from a flop, and every AXI input reaches a flop through a
few gates at most. The R slice sits under the axi_r pins, near the clk_core root.

An AHB input or output is given 9 ns of 20 ns, which leaves 20 - 9 - 0.5 = 10.5 ns inside. The
AHB front end sits beside its pins on the west edge, and this budget is not binding.

12.4 DQ input window
--------------------

A read beat at the pins is valid from 4.5 ns after an rck edge to 1.5 ns after the next edge, and
is captured on that next edge. This is an input delay of 4.5 ns maximum and 1.5 ns minimum against
the rck pin. Let x be the rck insertion to the capture flop minus the DQ input path to it. Setup
has 10 - 4.5 - 0.3 + x - t_setup, which is positive for x above about -5.0 ns. Hold needs
1.5 - 0.05 - x - t_hold to be positive, so x must stay under about 1.3 ns at every corner.

Hold is the binding side. The rck tree is therefore local to its lane, and the capture registers
take its earliest leaves. This keeps x under 1.3 ns without delay cells on the 96 DQ inputs.

12.5 DQ and command output window, lane spread
----------------------------------------------

DQ, DQM, the output enables and the command must be valid 3.5 ns before and 1.5 ns after each
forwarded edge at the pins. The output registers launch on the rising clk_mem edge at t = 0, and
laneN_ck rises at the falling edge at t = 5 ns, in the middle of the 10 ns data eye. Let y be the
clock path to an output register plus its clock-to-Q and output path, minus the clock path through
the forwarded-clock mux to laneN_ck. Setup needs 5 - 3.5 - 0.3 - y to be positive, which puts y
below 1.2 ns. Hold needs 10 - 5 - 1.5 - 0.05 + y to be positive, which puts y above -3.45 ns.
Setup binds, and its 1.2 ns must cover the clk_mem leaf skew between the output registers and the
mux, the mismatch of mux delay and clock-to-Q, and 5% OCV on the unshared part of both paths.

The command is timed against all three forwarded clocks. Its registers sit beside the command pins
on the notch wall, about 1.3 mm from lane 0's clock mux. The command leaf and the three lane groups
therefore hang from one branch point, and each lane group holds its own mux. y then stays within
1.2 ns for every lane.

Every pin of a lane, the forwarded clock included, must switch within 0.8 ns of the others. The
spread is the leaf skew within the lane group (at most 0.5 ns), the mux-to-clock-to-Q mismatch
(about 0.1 ns, estimate), the inverter after the DQM flops, which reset high (about 0.1 to 0.2 ns),
and the differences of the output wires, which stay short because the registers sit under their
pins. The project's own spread script measures it per lane.

12.6 Read-to-write turnaround
-----------------------------

The data of a READ occupies the bus from CL to CL + 7 cycles after the command, and the device
releases the bus after the edge CL + 8. A WRITE carries beat 0 with its command. A WRITE at
CL + 9 cycles after the READ leaves cycle CL + 8 idle at the devices. At the controller's pins,
however, beat 7 is still valid until r + 1.5 ns after the device's CL + 7 edge, where r is the
board round trip of section 12.7, while the WRITE's DQ drivers turn on 5 ns after the edge CL + 8.
CL + 9 is therefore free of two drivers only for r below 13.5 ns.

The launcher therefore waits tRTW = CL + 9 + max(0, d_max - CL + 2) cycles, which is
max(CL + 9, d_max + 11), where d_max is the largest calibrated lane delay (0 to 3). A delay d covers
round trips up to 10 (d - CL + 2) + 10 ns (section 12.7), so the extra cycles keep the last read beat
clear of the write drivers for every round trip that calibration accepts. d_max is taken from the
lanes' static delay registers while the launcher is outside RUN, so it is settled before the first
WRITE of normal operation. With CL 2 and d_max 0 the distance is 11 cycles, with CL 3 it is 12, and
a board that needs delay 3 at CL 2 gets 14. A lane that fails calibration reports delay 0 and does
not raise d_max.

12.7 Capture delay range
------------------------

The token leaves on the READ edge (t = 0). Let p be the time of the tok_rise toggle after the
last rising rck edge, and let r be the time from the device's CL edge (the falling clk_mem edge at
t = 10 CL + 5 ns, which the device sees as its rising edge CL cycles after the READ) to the rck edge
that captures beat 0, both taken at the pins. The capture edge is an rck edge, so
10 m - p = 10 CL + 5 + r for the rck edge number m counted from the last edge before t = 0.

A toggle sampled at edge 1 gives d = m - 3, and one sampled at edge 2 gives d = m - 4. With
tok_rise chosen for T/2 - D2 < p < T - D1 (section 3.5.2), a toggle with p between T/2 and 3T/4
is sampled at edge 1, where tok_fall would have been sampled at edge 2, so d is one larger there.
Over all phases

   d = CL - 2 + floor((r + e) / 10 ns)

with e between 0 and 2.5 ns, depending on the phase. CL 2 therefore takes round trips up to
37.5 ns and CL 3 up to 27.5 ns at every phase. A board round trip of 0 to 2 cycles still fits both.
A longer return path would need a delay of 4, which the lanes do not have, and calibration would
then report a failed lane. This range is derived, not simulated across board delays.

Because d follows CL, the delays chosen at one CL are one cycle off at the other, and each lane
would then capture a neighbouring beat, which is a valid codeword and decodes without error. An
initialization at another CL than the last calibration therefore calibrates again (section 3.4).

12.8 CE bookkeeping
-------------------

At peak one line is read every 8 clk_mem cycles, which is 80 ns or 80 / 7.5 = 10.7 clk_core
cycles. The bookkeeping of a CE or UE line takes six cycles (take, table read, registered read
data, sum, new entry, write), or four when the same-region bypass holds the entry, and the log write
takes one cycle on its own macro. One failed device, which gives two CEs in every beat and 16 per
line, therefore takes 6 of 10.7 cycles per line (56%), and 4 (38%) for lines of one region in a
row. The two-entry result queue absorbs a line result that arrives during the previous line's
write. Bookkeeping per codeword would have needed about 32 cycles per line. The repeat-device rule
keeps such a device to one log entry per region.

12.9 Throughput
---------------

Peak throughput is one 64-byte BL8 burst per 8 clk_mem cycles, which is 800 MB/s. The goal is 80%
of peak for sequential reads with refresh and patrol scrubbing on, which is 640 MB/s or one line
per 10 clk_mem cycles on average. The losses at the default settings are estimated below, for
tRCD = tRP = 2 and tRFC = 7.

.. list-table:: Sequential read losses (estimate)
   :header-rows: 1
   :widths: 40 40 20

   * - Cause
     - Cost
     - Share
   * - Refresh, every 780 cycles
     - PRECHARGE ALL, tRP, tRFC, ACTIVE, tRCD, about 11 cycles
     - 1.4%
   * - Patrol line, every 780 cycles
     - 8 cycles of burst and about 8 cycles of row change out and back
     - 2.1%
   * - Bank change, every 128 lines (1,024 cycles)
     - ACTIVE and tRCD, with PRECHARGE and tRP when another row is open, about 4 cycles
     - 0.4%
   * - Total
     -
     - about 3.9%

The READ limit of eight outstanding covers 640 ns, which is more than the estimated 250 ns from a
READ push to its line result. The R channel carries 8 bytes per clk_core cycle (1,067 MB/s), above
the peak. Sequential reads should therefore reach about 96% of peak (estimate), provided the
master keeps about six lines outstanding. The workload run of the testbench measures the figure
and prints it as ``FIGURE seq_read_pct``, with patrol on and, in one phase, a failed device.

12.10 Refresh retention
-----------------------

The SDRAM needs 8192 refreshes in 64 ms, one per 7.81 us. The defaults give 7.8 us in RUN, as
1,040 clk_core cycles (TIMING1[23:8]), and 7.81 us in CAL and FILL, as 781 clk_mem cycles
(TIMING2[31:16] of 780, plus one). Up
to eight AUTO REFRESH may be postponed, and the eight AUTO REFRESH of a warm initialization make
them up. The time without refresh must therefore stay under 8 x 7.8 = 62.4 us. After rst_mem_n
the recovery until the first AUTO REFRESH (reset synchroniser, FLUSH, handshake, 256-cycle wait,
PRECHARGE ALL) takes about 2.7 us. A memory reset therefore keeps the data if it lasts less than
about 59 us. After rst_core_n, or after CTRL.ENABLE is cleared, refresh resumes only when software
sets ENABLE, and software must set it within the same budget.

12.11 Hazard match
------------------

The hazard match compares the incoming 22-bit line with every queue entry in the accepting cycle,
which is QUEUE_DEPTH x 22 = 176 bit compares at 8 entries (352 at 16, 528 at 24). Its inputs are registered
request lines. The path is a 3:1 mux of the requests (about 0.35 ns), a buffer tree to QUEUE_DEPTH
comparators (about 0.3 ns), an XOR (about 0.3 ns), a 22-input AND in three levels (about 0.7 ns),
the mask with valid, not done and kind (about 0.25 ns), and the setup of the dependency row (about
0.2 ns) after a clock-to-Q of about 0.5 ns. With about 1 ns for the acceptance choice that steers
the mux, this is about 3.6 ns of the 7.25 ns (estimate), and 24 entries add about 0.4 ns.

12.12 Cells
-----------

The cell budget is about 31,000 placed cells, listed below with the synthesized counts of run r02
(units kept apart, QUEUE_DEPTH 16) and the final layout. The locked ceiling is 62,000.

.. list-table:: Cell budget
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget
     - Measured
   * - Command queue
     - 6,500 at 16 entries
     - 8,282 at 16 entries, 4,261 at 8 (run r02)
   * - Read path
     - 8,500
     - 14,508 (run r02)
   * - Other units
     - 10,000
     - 14,245 for u_axi, u_launch, u_scrub, u_wpath and u_regs (run r02)
   * - SRAM ties, hold cells, buffers and repair
     - about 6,000
     - about 7,400 (final layout)
   * - Total
     - about 31,000
     - 32,294 synthesized and 39,725 placed at QUEUE_DEPTH 8 (final sign-off run)

The read path exceeds its share because it holds about 2,600 storage flops in release 1.0 (capture
FIFOs 768, 1,536 in release 2.3, R-order bursts 704, slot state 384, tags, pipeline about 420), and
without clock gating each enabled flop costs two more cells. These banks and the other wide enabled banks are clock gated
(section 2.4), which removes the hold path of each gated flop. The choice of depth is recorded in
runs/queue_depth.rst.

13 Review cases
===============

This section states how the design answers the open review cases.

13.1 Calibration with a failed device
-------------------------------------

Each device of a lane is compared separately, and a delay passes when at least two of the four
devices matched all eight beats of every read at that delay. One dead device, or two, therefore do
not stop calibration. With three, no delay passes and the lane is declared dead at the first read
(section 3.5), unless every lane failed (section 16.9). The pattern differs between beats and devices, and a wrong delay never makes
two devices match. CAL_RESULT shows the devices that matched at the chosen delay, which tells
software of a dead device at once.

13.2 Memory fill after cold start
---------------------------------

After a cold start the SDRAM holds random data, which would decode as DE and UE on first reads and
under patrol. With CTRL.FILL set in the first enable after a core reset, the launcher writes zero
codewords (zero data has zero parity) to lines 0 to FILL_LINES - 1 after calibration and before AXI
or patrol starts. A memory reset before the first initialization has finished repeats it, and the
fill follows. A memory reset in calibration or fill runs no fill, and FILL_DONE stays 0 until the
next core reset (section 3.4). The default FILL_LINES is 22'h3FFFFF, every line but the reserved one. A full
fill takes about 0.35 s (4,194,303 bursts of 8 cycles, plus refresh and bank changes, derived).
STATUS.READY rises only after the fill.

13.3 Settings and calibration after a core reset
------------------------------------------------

The launcher and the write path use clk_mem copies of their settings, loaded only while the
launcher idles and frozen from INIT to the end of the next FLUSH (section 3.4). A core reset
therefore cannot change a setting under a running burst. The calibration results and the
calibration-done flag are cleared by rst_core_n, and calibration runs again in the next enable after
every core reset and in an enable at another CL (section 3.4). A memory reset after calibration
has finished keeps them, and the block recovers without calibrating; a memory reset before then
calibrates again (section 3.4).

13.4 No beat returned twice after a retry
-----------------------------------------

When the first read of a bypassed line meets a DE, R stops at that beat, and the slot records how
many leading beats are final. The retry writes the return buffer only from that beat on, and R
resumes there from the buffer. Beats already sent are never sent again, and buffered good beats of
the first read are kept.

13.5 A read that ends in UE is done for ordering
------------------------------------------------

A read is done for ordering when its first read decodes with no DE, when its retry has decoded with
any result (UE included), or when a memory reset ended it. A write behind a read whose retry ends
in UE therefore issues after that retry, and the read's DE beats leave with SLVERR.

13.6 Token launch edge
----------------------

A token's margin is its distance, at the lane's synchronisers, to the nearest rising rck edge.
tok_rise has m = min(p, T - p) and tok_fall has T/2 - m. The phase measurement of section 3.5.2
picks tok_rise for T/2 - D2 < p < T - D1. At the boundary p = T - D1 the tokens have margins D1 and
T/2 - D1, and at p = T/2 - D2 they have T/2 - D2 and D2. The chosen token therefore keeps at least
min(D, T/2 - D) over both segments of the lane, less the sampler skew and the jitter.

The requirements allow 0.5 ns for jitter and sampler skew. The terms are listed below for each
corner. D1 and D2 are the arrival differences at the samplers' inputs, so they include the routes
of the plain and delayed tokens and the clk_mem skew between the tok_rise and tok_fall registers.
The project's token-delay check measures them on the layout.

.. list-table:: Margin of the chosen token
   :header-rows: 1
   :widths: 56 22 22

   * - Term
     - Slow
     - Fast
   * - Quarter period, T/4
     - 2.50 ns
     - 2.50 ns
   * - Select rounding and code threshold (0.6 stage)
     - 0.08 ns
     - 0.04 ns
   * - Segment mismatch and token routes (layout check bound)
     - 0.07 ns
     - 0.07 ns
   * - Skew of the lane's four token samplers (layout check)
     - 0.05 ns
     - 0.05 ns
   * - rck jitter against clk_mem and clk_mem duty cycle
     - 0.30 ns
     - 0.30 ns
   * - Guaranteed margin of the chosen token
     - 2.00 ns
     - 2.04 ns

The jitter term is the 0.3 ns setup uncertainty that the requirements give clk_mem and rck. The
design's own terms (rounding, mismatch, routes and sampler skew) stay within the other 0.2 ns of the
requirements' 0.5 ns. The token-delay check on the layout computes, at each corner, the delay code
that the master line finds, the lane selects, D1 and D2 at the samplers and the samplers' clock
skew, and fails when the guaranteed margin less 0.3 ns of jitter is under 2.0 ns for any lane.

A failed device does not change the measurement, which reads only rck and the token
synchronisers. A lane without rck keeps its fail flag and raises CAL_FAIL (section 3.5). A core
reset clears the lane results and the delay code, and the next calibration measures the line and
the phases again. A memory reset during calibration returns the launcher to initialization with
CAL_DONE still clear, and calibration restarts from the delay line. A memory reset after
calibration keeps the lane results and the delay code. After calibration the board phase may drift
by 1 ns and still leave the chosen token 1 ns.

The calibration run of the testbench asserts the margin of the chosen token with the segment delays
at their slow and at their fast values. At each corner it takes the phases of least margin (100 ps
either side of both bounds of the tok_rise window) and the phases 0.5 and 4.5 ns. With
+phase_step_ps=100 (make bench-sweep, which CI runs) it sweeps the board phase of every lane over the
whole period in 100 ps steps instead. A second run drifts the board phases by up to 1 ns each way
during sustained reads.

14 Verification and sign-off
============================

The specification and a Python reference model of the RS code, the error classes and the ordering
rules come before the RTL. The model writes the encoder and decoder vectors in tests/cases/. The
self-checking testbench is written from this specification, independently of the RTL, and has
its own SDRAM model with timing checks, an AXI master and an AHB driver. It runs the sustained
workload, a test of each reset alone in mid-traffic with an access in the first cycle after it
ends, and a test or run for every finding in doc/design_review.rst.

Sign-off is the installed ``signoff`` command, configured in signoff/mctl.toml with the locked
limits. The project's own scripts cover the scan shift through every chain, the four-state reset
simulation, the skew and insertion of each tree, the lane pin spread, the Gray bus spread and the
floorplan targets.

No figure in this specification comes from a layout, timing or sign-off run; those are recorded
under runs/ and in the README. The ordering models and what they found are described in
model/FINDINGS.rst. Their findings are part of the rules above: a read is done for ordering when
its retry has decoded with any result or a memory reset ended it, a request accepted in the cycle
in which a same-line entry frees its slot records no dependency on that slot, and AW stalls while
the in-order B queue is full.

15 Release 2.0, the 160 MHz grade
=================================

Release 2.0 is the block for the processor's 160 MHz part. clk_core runs at 160 MHz (6.25 ns) in
func. The RTL and its function are those of release 1.1 (release 1.0 with ECO 1), and so are the
ports, the registers, the other clocks, the 40 ns shift period, the uncertainties and derates, the
port budgets in nanoseconds, the DQ windows, the lane spread, the skew, insertion and Gray spread
limits, the IR drop limit and the routing layers. The grade is a new base-layer layout of that RTL,
not an ECO, and it carries spare cells for later changes. Its level is ``mctl_160``, signed off with
``signoff/mctl_160.toml``, whose limits are release 1.x's but for clk_core and the crossing bound.

The figures of this section are derived as in section 12, from the kit's Liberty at the slow
corner and the cell delays that section 12 uses. Figures marked as estimates rest on assumed cell
delays or wire lengths, and figures that come from a run name it.

15.1 Grade
----------

The items in which the releases differ are listed below.

.. list-table:: Release 1.x and release 2.0
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.x
     - Release 2.0
   * - clk_core period in func
     - 7.5 ns (133 MHz)
     - 6.25 ns (160 MHz)
   * - Crossing bound (set_max_delay)
     - 7.5 ns
     - 6.25 ns
   * - Refresh interval at TIMING1's default of 1,040 cycles
     - 7.8 us
     - 6.5 us
   * - Layout
     - release 1.0's, with ECO 1 applied to it
     - new base layers, with release 1.1's outline and pins
   * - Spare cells
     - none
     - 75 clusters (section 15.12)
   * - Sign-off level
     - ``mctl``, ``mctl_eco1``
     - ``mctl_160``

The grade's RTL and bench are release 1.1's, and no bench file changes for it. An RTL change needs a
reason from a timing report and comes as a patch of its own, applied after ECO 1's. It must keep
what the bench sees at the ports, decode within five clk_core cycles of the crossing FIFO, and the
hazard match in the accepting cycle. Releases 1.0 and 1.1 keep rebuilding byte for byte.

15.2 Drop-in
------------

Release 2.0 takes release 1.1's place in the chip top, and release 1.1's abstract still fits its
layout. The outline and its notch, every signal pin's shape, layer, place and order, and the
supply pins therefore stay as in release 1.1's final layout. Sign-off holds the outline, ports,
pins and pin order through the [frozen] table of the level's configuration, which compares them
with release 1.1's final DEF. The supply pins are the TopMetal1 and TopMetal2 straps, which the
grade draws with release 1.x's grid settings, and the pins of the 2.0 LEF must equal those of
release 1.1's LEF.

Inside the outline, release 1.x's floorplan, macro placement and clock structure (sections 10 and
11) are the start. A macro or a channel may move where a timing report calls for it, as long as no
pin moves.

15.3 SRAM read into clk_core registers
--------------------------------------

A clk_core read of a macro has 6.25 - 0.25 = 6.0 ns. The macro's access, its 5% derate and the
setup of the capturing flop (about 0.2 ns) are taken from it, and the rest must cover the wire from
DOUT to its register and any lateness of the macro's clock against that register's. The access of
each macro that is read on clk_core is listed below, from the kit's slow Liberty, for clock slews
up to 0.35 ns and DOUT loads up to 10 fF.

.. list-table:: SRAM reads on clk_core, slow corner
   :header-rows: 1
   :widths: 24 24 18 17 17

   * - Macro
     - Read on clk_core
     - Access
     - Left at 6.25 ns
     - Left at 7.5 ns
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - u_rbuf_lo, u_rbuf_hi, port B
     - 5.26 to 5.39 ns
     - 0.14 to 0.28 ns
     - 1.39 to 1.53 ns
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - u_event_log
     - 5.26 to 5.39 ns
     - 0.14 to 0.28 ns
     - 1.39 to 1.53 ns
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - u_wbuf_tag, port A
     - 5.08 to 5.21 ns
     - 0.33 to 0.47 ns
     - 1.58 to 1.72 ns
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - u_ce_table
     - 4.99 to 5.13 ns
     - 0.42 to 0.56 ns
     - 1.67 to 1.81 ns

The return buffer and the event log leave about 0.2 ns, where section 12.2 left about 1.5 ns, and
this path binds the grade. Every DOUT register therefore stays at its macro's pins with no logic
between, as in release 1.x, and section 15.4 keeps each macro's clock from arriving after its DOUT
registers' clock. Port A of the write-buffer data macros only writes on clk_core, and port B of
the write buffer keeps its 9.7 ns on clk_mem.

15.4 Macro clocks
-----------------

Each macro's clock pin must arrive balanced with, or earlier than, the clock pins of its DOUT
registers, at both corners. An earlier macro clock adds its advance to the margin of section 15.3.
The advance is paid from the macro's inputs (address, data, byte mask and enables), which start from
clk_core registers. The largest input setup in the kit's slow Liberty is 0.74 ns (MEN and WEN), and
the address and data setups are negative, so these inputs keep several nanoseconds of the 6.0 ns
(estimate). A macro may therefore be clocked early by part of that slack, and the timing of the
macro's input pins bounds how much. The early clock also eases the macro's input hold, for which
section 4 counts delay cells. It costs the DOUT registers hold margin only against a fast-corner
access of at least 1.80 ns.

The skew and insertion limits of section 11 stay as they are and count the registers, gated ones
included. The project's clock tree check also reports, for each macro, the arrival at its clock pin
against its DOUT registers, which must not be later.

15.5 AXI and AHB ports
----------------------

An AXI input keeps its 2.8 ns outside the block, counted as in section 12.3, which leaves
6.25 - 2.8 - 0.25 = 3.2 ns from the pin to the register's setup. An output has the same 3.2 ns from
the register's clock to the pin. A flop's clock-to-Q (about 0.5 ns), its setup (about 0.2 ns) and a
buffered wire of about 1 mm (about 1 ns, estimate) leave about 1.5 ns, where 7.5 ns left 2.7 ns.
The registers under the pins, with at most a few gates between pin and register, still meet this
with room, and no further logic may go between them. The AHB ports are on hclk and keep their
10.5 ns.

15.6 Hazard match
-----------------

The hazard match of section 12.11 takes about 3.6 ns at QUEUE_DEPTH 8. At 6.25 ns it has
6.25 - 0.25 = 6.0 ns, which leaves about 2.4 ns (estimate). The grade keeps QUEUE_DEPTH at 8. At 24
entries the match would take about 4.0 ns and would still fit.

15.7 Crossings
--------------

Every crossing path of section 5, and every path from the reset ports and from scan_en and
test_mode, is bounded by set_max_delay of 6.25 ns with no hold check. The bound stays the period
of the fastest clock, as in release 1.x. The delayed token copies are still bounded through tap 0
of their lane segment, and the Gray pointer buses keep their 1.0 ns bit spread.

The closest crossing path of release 1.x runs from the held address (``u_regs.u_ahb.hold_addr``,
hclk) through the register read mux to ``u_regs.ack_rdata`` (clk_core). It measured 6.69 ns in run
r05, with a nand4_1 driving 110 fF across the spread register file, which is more than 6.25 ns. The
grade's layout therefore sizes the read mux for its wires. After the clock tree is built, every
gate in the fan-in of ``ack_rdata`` whose net spans more than 100 um gets a sg13g2_buf_4 beside
it, which repair may not size down. The mux's gates stay beside the registers that they read. The
layout must meet the 6.25 ns bound on this path (run r17 gives the figure).

15.8 Synchroniser settling time
-------------------------------

The first stage of a two-flop synchroniser may go metastable, and it has until the setup of the
second stage to settle. The settling time is therefore the period less the clock uncertainty and
less the path from the first stage's clock to the second stage's setup:

   t_settle = 6.25 - 0.25 - (t_cq + t_wire + t_setup) ns

This is the setup slack of the path between the two stages at the slow corner. Both stages of every
synchroniser are sg13g2_sdfrbpq_1 in release 1.1's netlist. The kit's slow Liberty gives a
clock-to-Q of 0.33 to 0.44 ns into a few fF and a setup of 0.25 to 0.33 ns, so with the stages side
by side the path is about 0.6 to 0.8 ns. t_settle is then about 5.2 to 5.4 ns (estimate), where
7.5 ns gave about 6.45 to 6.65 ns. The crossing bound of section 15.7 limits the path into the
first stage, not this one.

The synchronisers into clk_core are listed below. The layout's figure for each, the slow-corner
setup slack from its first to its second stage, is given in the run record of the 2.0 layout.

.. list-table:: Synchronisers into clk_core
   :header-rows: 1
   :widths: 46 12 8 34

   * - Synchroniser
     - From
     - Bits
     - Signals
   * - u_launch.u_op_fifo.u_rd_pointer_sync
     - clk_mem
     - 3
     - operation FIFO read pointer, Gray
   * - u_sched.u_sync_driven
     - clk_mem
     - 6
     - count of WRITE bursts driven, Gray
   * - u_sched.u_sync_launch
     - clk_mem
     - 2
     - launcher run, flush_done
   * - u_regs.u_status_sync
     - clk_mem
     - 4
     - launcher idle, init, calibration and fill done
   * - u_rpath.g_lane[N].u_lane.u_capture_fifo.u_wr_pointer_sync
     - rck0 to rck2
     - 5 each
     - capture FIFO write pointer of lane N, Gray
   * - u_regs.u_req_sync
     - hclk
     - 1
     - register request toggle
   * - u_core_reset_sync
     - rst_core_n
     - 1
     - release of core_rst_n
   * - u_mem_up_sync
     - clk_mem
     - 1
     - memory reset level mem_rst_n
   * - u_regs.u_up_sync
     - hclk, clk_core
     - 2
     - AHB reset level h_rst_n, and clk_core's own reset level

15.9 CE bookkeeping
-------------------

At peak one line is read every 80 ns, which is 80 / 6.25 = 12.8 clk_core cycles (10.7 at 7.5 ns).
The six cycles of bookkeeping for a CE or UE line take 47% of them, and the four cycles of the
same-region bypass take 31%. One failed device therefore leaves more room than in release 1.x
(section 12.8).

15.10 Refresh interval and throughput
-------------------------------------

The refresh counter counts clk_core cycles (TIMING1[23:8]). Its default of 1,040 cycles is
1,040 x 6.25 = 6.5 us at 160 MHz, against 7.8 us at 133 MHz. Software sets 1,248 cycles for 7.8 us
at 160 MHz. The interval in CAL and FILL (781 clk_mem cycles, from TIMING2[31:16]) does not change.

The default is safe, because the SDRAM is refreshed more often than it needs. A patrol line
follows each refresh tick at PATROL_DIV 1, so patrol comes more often as well. The losses of
section 12.9 at the default interval, 650 clk_mem cycles, are listed below with those at 7.8 us.

.. list-table:: Sequential read losses at 160 MHz (estimate)
   :header-rows: 1
   :widths: 28 36 18 18

   * - Cause
     - Cost
     - At 7.8 us
     - At 6.5 us
   * - Refresh
     - about 11 cycles per interval
     - 1.4%
     - 1.7%
   * - Patrol line
     - about 16 cycles per interval
     - 2.1%
     - 2.5%
   * - Bank change
     - about 4 cycles per 1,024
     - 0.4%
     - 0.4%
   * - Total
     -
     - about 3.9%
     - about 4.6%

The default therefore costs about 0.7% of sequential-read throughput, and sequential reads should
reach about 95% of peak (estimate). The R channel carries 8 bytes per clk_core cycle, now
1,280 MB/s, still above the 800 MB/s peak.

Everything counted in refresh intervals follows TIMING1. At the default a patrol pass over
4,194,303 lines takes about 27.3 s instead of 32.7 s, a hotspot window of 64 intervals lasts
416 us, and the event log's timestamps count 6.5 us steps.

15.11 Refresh retention
-----------------------

The SDRAM's retention is counted in its own time, not in clk_core cycles. Section 12.10 therefore
holds for release 2.0 at either setting. The time without refresh must stay under 62.4 us, and a
memory reset keeps the data if it lasts less than about 59 us. The recovery after rst_mem_n is
counted mostly in clk_mem cycles, and its clk_core part only becomes shorter. After rst_core_n, or
after CTRL.ENABLE is cleared, software must set ENABLE within the same budget.

15.12 Spare cells
-----------------

The requirements ask that every cell serve the function. The spare cells of release 2.0 are the
one exception. They do nothing in release 2.0, and they are there so that a later change of the
grade can be made in the metal and via layers alone, keeping the base layers of the 2.0 layout.
Release 1.0 had none, so ECO 1 added its cells on the base layers and changed every mask (run r13).

The spares come in clusters of the cells listed below, with the areas of the kit's Liberty.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Area (um2)
   * - sg13g2_inv_1
     - 2
     - 10.89
   * - sg13g2_nand2_1
     - 2
     - 14.52
   * - sg13g2_nor2_1
     - 2
     - 14.52
   * - sg13g2_a21oi_1
     - 1
     - 9.07
   * - sg13g2_mux2_1
     - 1
     - 18.14
   * - sg13g2_buf_2
     - 1
     - 9.07
   * - sg13g2_dfrbpq_1 (reset flop)
     - 1
     - 48.99
   * - sg13g2_tielo
     - 3
     - 21.77
   * - Cluster
     - 13
     - 146.97

The spares take about 1.5% of the standard-cell area. The flow sizes them at global placement,
where 1.5% of the placed cell area is 69 clusters, and takes the widest even grid over the free rows
that gives at least that many points. The 2.0 layout has 75 clusters, which hold 975 cells, 75 of
them flops, in 11,022 um2. That is 1.5% of its 721,177 um2 of standard cells and 0.41% of the
notched core (run r17). They add to the cell count of section 12.12 and stay far below the locked
ceiling of 62,000 cells.

The clusters are spread evenly over the logic regions of section 10.1, which are the south arm,
the corridor and the narrow arm. Every input of a spare is tied to a tielo cell of its cluster,
the spare flop's D, clock and reset included, and every output is left open. A spare flop is
therefore held in reset, and no spare switches or starts or ends a timed path. Their names start
with ``spare_`` and the region (``spare_south_``, ``spare_corridor_``, ``spare_arm_``).

The spares are placed after global placement and after the scan chains are stitched. Before that the
flow would turn a spare flop into a scan flop, and a scan flop with a tied clock stops the
stitching. They are kept from optimisation, so repair neither removes nor resizes them, and the
spare flops, whose clocks are tied, are sinks of no clock tree. Spare flops are plain flops and stay
off the scan chains. A metal-only change that uses one connects its clock to a nearby clk_core leaf.
The project's scan shift and floorplan checks count the spare cells on a line of their own, and
still fail when any functional flop is not on a chain.

16 Release 2.1, reads end when a return clock stops
===================================================

Release 2.0 waits forever for a lane whose rck stops after calibration. E0 pops a beat only when all
three capture FIFOs hold one (section 3.5), so the two other lanes fill, the read tags stay taken,
and the AXI read channel and every later read hang. One failed board clock buffer then stops the
processor. Release 2.1 detects a stopped lane, ends such reads with SLVERR and tells software which
lane stopped. It is the first change made in the metal and via layers alone, from the spare cells
of release 2.0 (section 15.12). Its level is ``mctl_160_eco2``, signed off with
``signoff/mctl_160_eco2.toml`` against the limits of release 2.0. The RTL is release 2.0's with the
patch ``eco/mctl_eco2_rtl.patch``, applied after ECO 1's; the bench's tests of the change are in
``eco/mctl_eco2_tb.patch``, applied after ECO 1's bench patch, and the bench of release 1.1 is
otherwise unchanged.

In release 2.1's RTL nothing in this section changes while no flag is set and no monitor count has
run out: it then acts as release 2.0's, cycle for cycle at the ports (section 16.10). Release 2.3
keeps the design with three changes: a lane that failed calibration pushes no beat (section 3.5),
the backstop has the level rule, and the capture FIFOs hold sixteen words (section 16.3).

16.1 Dead lanes
---------------

Each lane N has a sticky flag ``LANE_DEAD[N]`` in clk_core. A flag is set by the lane's rck activity
monitor (section 16.2) or by the occupancy backstop (section 16.3). Only rst_core_n clears the
flags; a core reset also reruns calibration, so a lane whose clock came back is used again after
it. A memory reset, the flush, hresetn and the register port leave the flags as they are. A lane is
live while its flag is clear.

The flags are read in STATUS[9:7] and raise IRQ_STATUS.CAL_FAIL (section 16.6).

16.2 rck activity monitor and RCK_WAIT
--------------------------------------

Each lane has a toggle flop clocked by a leaf of the lane's rck tree, whose D is its own output
inverted, so its output changes on every rising rck edge. Its reset is ``lane_cal_rst_n[N]``, the
lane's copy of rst_core_n (section 2.3), so a lane whose rck never starts after a core reset keeps
it at 0. Its output crosses into clk_core through a two-flop synchroniser, and a third flop holds the
synchronised value of the cycle before. A cycle in which the second and third flops are equal is a
cycle without a change. The lane is declared dead one cycle after RCK_WAIT = 2 consecutive
clk_core cycles without a change have passed while the monitor is armed.

The rck period T_r is clk_mem's, 10 ns in func, with the 0.3 ns jitter allowance of section 13.6.
The toggle flop samples rising edges only, so rck's duty cycle does not enter: the interval between
two changes is the interval between two rising edges. Every change takes the same path to the
synchroniser, so the rck insertion delay, the clock-to-Q and the wire cancel between two changes
at each corner; only the aperture and settling of the first stage, w, can move the clk_core edge
that first sees a change. The settling time of the synchronisers into clk_core (section 15.8) is
4.9 to 5.3 ns at 6.25 ns in the 2.0 layout (run r17), so the second stage never sees an unsettled
value, and w is under 0.1 ns at both corners (the flops' setup and hold windows).

Two changes Delta apart are first seen g clk_core cycles apart, with
floor((Delta - w) / T_c) <= g <= ceil((Delta + w) / T_c), and the run of cycles without a change
between them is g - 1. A running clock gives Delta <= T_r + 0.3 ns. A stop of n consecutive rising
edges gives Delta >= (n + 1) T_r - 0.3 ns.

.. list-table:: RCK_WAIT = 2, runs of cycles without a change
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Case
     - 6.25 ns, slow
     - 6.25 ns, fast
     - 7.5 ns, slow
     - 7.5 ns, fast
   * - Running clock, Delta <= 10.3 ns: longest run
     - 1
     - 1
     - 1
     - 1
   * - Running clock: Delta that a run of 2 would need
     - 12.5 ns
     - 12.5 ns
     - 15.0 ns
     - 15.0 ns
   * - Stop of one edge, Delta >= 19.7 ns: shortest run
     - 2 (seen)
     - 2 (seen)
     - 1 (may be missed)
     - 1 (may be missed)
   * - Stop of two edges, Delta >= 29.7 ns: shortest run
     - 3 (seen)
     - 3 (seen)
     - 2 (seen)
     - 2 (seen)

The corners change w alone, which stays far below the 2.2 ns (6.25 ns) and 4.7 ns (7.5 ns) that
separate the cases, so both corners give the same runs. A running clock therefore never trips the
monitor, with 2.2 ns of margin on the rck period at 6.25 ns, and a stop of two or more rising edges
always does. A stop of one edge is seen at 6.25 ns and may be missed at 7.5 ns; such a stop can
still slip a lane, as in release 2.0, and stays open (section 16.9).

The flag is set at the latest six clk_core cycles after the first missing edge was due: the
synchroniser takes two cycles, the compare one, the two cycles without a change two more and their
register one. That is 38 ns at 6.25 ns and 45 ns at 7.5 ns, within five rck periods.

16.3 Occupancy backstop and LANE_WAIT
-------------------------------------

The backstop declares a lane dead that stops pushing while its rck runs, such as a lane that failed
calibration (it pushes no beat, section 3.5) or a window logic fault. A stopped rck is usually
caught first by the monitor. The backstop has two rules, which act only among live lanes and only
while no memory reset is under way. Both declare the live lanes that are empty, through one verdict
register per lane, so that each step starts from registers.

- Level. Each capture FIFO reports in clk_core when it holds eight beats or more, half its depth.
  A live lane whose FIFO is empty in a cycle in which another live lane's FIFO holds eight or more
  is declared dead. The levels and the empty flags are registered once, so the flag sets three
  cycles after the level was seen. This rule catches a lane that stops while its partners stream.
- Count. One count counts the consecutive cycles in which a live lane's FIFO held a beat and no
  beat was popped. It runs two cycles behind the FIFO levels and the pop (E0's valid), and declares
  a lane dead one cycle after it runs out. The count is a five-bit linear feedback count (the XNOR
  of bits 4 and 2 shifted in), whose 31 states from zero set LANE_WAIT = 31; each of its bits then
  takes one gate where a binary count takes a carry chain. When it reaches LANE_WAIT, every live
  lane whose FIFO was empty in that cycle is declared dead. FIFOs fill only between pops, so a lane
  that is empty at the end of such a run was empty all through it while another held a beat, and
  one count serves all three lanes. Any pop, a memory reset or a cycle in which no live lane held a
  beat clears it. This rule catches a lane that stops when its partners hold fewer than eight
  beats and no more come.

The largest legal arrival spread S between the lanes of one beat is the time for which one lane can
hold a beat that another has not received. Lane N pushes each beat 2 + d rck edges after its first
token synchroniser sampled the READ's toggle, with d from 0 to 3 (section 3.5), and the board
phase of rck is anything within one period. The pushes of one beat in two lanes are therefore at
most (3 + 1) T_r = 40 ns apart at calibration. After it the phase of each lane may drift by 1 ns
(section 13.6), which the chosen delay absorbs, and each rck edge has 0.3 ns of jitter, so two
lanes may move 2.6 ns further apart. Their capture and pointer paths differ by up to 0.5 ns at the
slow corner (their lane and Gray spreads, run r17) and 0.3 ns at the fast one. Refresh and the
launcher's gaps between READs delay the beats of all three lanes alike, and a gap empties every
lane, so they do not widen the spread; neither do the back-to-back windows of READs eight cycles
apart, since each beat's spread is bounded as above.

A push is seen in clk_core after the second stage of its Gray synchroniser, between one and two
clk_core cycles later, plus the settling of the first stage (w, under 0.1 ns, section 16.2). While a
live lane X is empty, every beat that X has shown in clk_core has been popped, so the level of
another live lane A counts the beats that A has shown and X has not. A pushed them at most S before
X and shows each of them up to T_c + 2w earlier, and beats come at most one per T_r, so A holds at
most ceil((S + T_c + 0.2 ns) / T_r) beats while X is empty. A legal lane is therefore never
declared by the level rule while S + T_c + 0.2 ns stays under 70 ns. The count's longest legal run
is (S + T_c) / T_c cycles.

A FIFO's write side sees a pop through its two-flop Gray synchroniser on rck, so a word freed by a
pop at time t can take a push only at an rck edge at least 2 T_r + 0.6 ns later (two periods, the
first stage's setup and the rck jitter). With the lanes in step, beat i is popped at most
S + 3 T_c + w after the leading lane pushed it (seen in two cycles, popped in the next), and the
leading lane must hold all that it pushes until then: ceil((S + 3 T_c + w + 2 T_r + 0.6 ns) / T_r)
words, which is 9 at both grades. Eight words would thus not hold even the legal lead. When a lane
stops, the level rule sees another lane's eighth beat at most 2 T_c + w after its push, and E0 pops
at most 4 T_c later, one cycle after the flag. That lane's ninth push after the eighth beat comes
90 ns after it and needs the pop 2 T_r + 0.6 ns earlier, which leaves 69.4 ns. Sixteen words hold
both cases. From then on E0 pops a beat in every cycle in which every live lane holds one, faster
than one per T_r, so the FIFOs drain. The figures are listed below.

.. list-table:: Level rule at eight beats, FIFO of sixteen words
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - 6.25 ns, slow
     - 6.25 ns, fast
     - 7.5 ns, slow
     - 7.5 ns, fast
   * - Largest spread S, 42.6 ns + on-chip
     - 43.1 ns
     - 42.9 ns
     - 43.1 ns
     - 42.9 ns
   * - Most beats held while another live lane is empty
     - 5
     - 5
     - 6
     - 6
   * - Spread that eight beats would need, 70 ns - T_c - 0.2 ns
     - 63.55 ns
     - 63.55 ns
     - 62.3 ns
     - 62.3 ns
   * - Words held for the legal lead, at most
     - 9
     - 9
     - 9
     - 9
   * - Eighth beat's push to the pop, 6 T_c + w
     - 37.6 ns
     - 37.6 ns
     - 45.1 ns
     - 45.1 ns
   * - Margin on the pop, 69.4 ns less the row above
     - 31.8 ns
     - 31.8 ns
     - 24.3 ns
     - 24.3 ns
   * - Words held when a lane stops, at most
     - 14
     - 14
     - 15
     - 15

The level rule thus keeps at least 19 ns of spread from declaring a live lane and at least 24 ns
of time from the loss of a beat at both corners and both grades.

.. list-table:: LANE_WAIT = 31 cycles
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - 6.25 ns, slow
     - 6.25 ns, fast
     - 7.5 ns, slow
     - 7.5 ns, fast
   * - Longest legal run, S + T_c
     - 49.35 ns
     - 49.15 ns
     - 50.6 ns
     - 50.4 ns
   * - Longest legal run in cycles
     - 7.9
     - 7.9
     - 6.7
     - 6.7
   * - LANE_WAIT over the longest run
     - 3.9
     - 3.9
     - 4.6
     - 4.6
   * - Time to declare, with the three cycles of registers
     - 213 ns
     - 213 ns
     - 255 ns
     - 255 ns

LANE_WAIT is thus 3.9 times the longest legal run at 6.25 ns and 4.6 times at 7.5 ns, at both
corners: under the plan's factor of four at 6.25 ns, once the spread counts the lanes' phase drift
and the rck jitter. No release has changed the count; the shortfall is listed as open. The
count cannot protect the FIFOs against a lane that stops while its partners stream, because a
legal lane may already lag by S when the other stops, so the count would start S late and end
after the partners had received more than sixteen beats; the level rule does.

16.4 Arming
-----------

The monitors are armed while the forwarded clocks run and every lane is expected to return them.
The forwarded clocks are clk_mem inverted with no gate (section 2.1), so they run whenever clk_mem
runs, and calibration needs every lane's rck. The monitors are armed from the end of calibration
until the next core reset, or until an initialization at another CL starts a new calibration
(section 3.4), by STATUS.CAL_DONE as clk_core sees it. CAL_DONE is cleared at once by rst_core_n
and at the end of an initialization at another CL, and set when the launcher leaves CAL, so a
memory reset, its flush and the INIT that follows do not disarm the monitors. Disarmed, a monitor's
run count is held at zero.

STATUS.INIT_DONE cannot arm them. After a core reset it stays set until the launcher's flush clears
it, a few cycles during which the toggle flops are still held by lane_cal_rst_n, and a short core
reset would then declare every lane dead. Before calibration ends after a core reset, clk_mem or
the board may also still be starting.

A lane whose rck never starts after power-up or a core reset keeps its toggle flop in reset.
Calibration fails for it as in release 2.0 (CAL_FAIL), and the lane is declared dead two cycles
after CAL_DONE. A lane whose rck stops during calibration is declared dead in the same way. A lane
whose rck stops before, during or after a memory reset is declared dead by its monitor, which the
memory reset does not disarm. The lane's rck-domain resets (lane_rst_n, lane_cal_rst_n), which
never end without rck, hold neither a count nor a flag nor AXI ready: the monitors do not use
lane_rst_n, the toggle flop's reset only stops its changes, and E0 ignores the FIFO of a dead lane.

The backstop needs no arming. Its rules act only while a live lane holds a beat, which needs READs.

16.5 E0 and the LOST class
--------------------------

While any lane is dead, E0 pops a beat when every live lane's FIFO holds one; with all three lanes
dead it pops nothing. With every lane live this is release 2.0's pop. The same pop goes to all
three FIFOs. In release 2.0 a pop implied that every FIFO held a beat, so the capture FIFOs'
read sides carry no guard of their own (the 2.0 layout has none), and each advances its read
pointer on every pop. A dead lane's FIFO is therefore popped with the live lanes, and its read
pointer runs past its writes; its pointers and words mean nothing until the next flush or core
reset clears them. Its words are only ever part of LOST beats. A dead lane whose clock comes back
has missed tokens, so it may open windows out of step and fill its FIFO; release 2.0's checks of
window order and FIFO overflow leave a dead lane out.

The flag delayed by one cycle has a copy beside each unit that reads it: the decoder, the return
unit and the scrub walk, and the line result register one cycle later still. A beat is LOST when
the delayed flag is set at the clk_core edge at which it enters E3. Both codewords of a LOST beat
take the class DE whatever the decoder found, because four replaced symbols can decode as a wrong
correction, and the beat counts as a retry beat. A line is LOST when its last beat is LOST. Flags are
sticky, and a beat popped after a flag sets enters E3 four cycles later, when the delayed flag has
been set for three, so every such beat is LOST; so are up to two beats popped before it. A beat that
left E3 before was assembled from live lanes only, since E0 popped it with every lane's beat. The
actions are listed below.

.. list-table:: LOST
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Action
   * - Return buffer and R
     - A LOST beat of an AXI read is written to the return buffer with its error bit, never
       bypassed: a line that was bypassed leaves the bypass at its first LOST beat, and the R
       generator sends the rest from the buffer. Every beat of the burst not yet sent leaves with
       SLVERR. Beats sent before the first LOST beat carry data from live lanes and keep their
       response.
   * - Scheduler, AXI read
     - The line is done with no retry, even on a first read: the read path reports it as NONE. The
       read is done for ordering (section 13.5), so a later write to the line issues. A first read
       whose own DE had stopped the line before its first LOST beat has dropped beats that only a
       retry can answer; it is reported as DE and retried as in release 2.0, and the retry's beats,
       all LOST, leave with SLVERR.
   * - Scheduler, RMW
     - The line reports DE: the write is cancelled, its B response is SLVERR, and the RMW is done.
   * - Scheduler, scrub
     - The line reports DE: nothing is written back, and the scrub is done.
   * - Scrubber
     - The first LOST line after a core reset reaches the bookkeeping as a DE of a first read
       (source READ): it makes one log entry (action RETRY), counts one DE, and sets
       IRQ_STATUS.LOG. No later LOST line reaches it. LOST counts no CE, retires no region, marks no
       region hot, and writes nothing to the CE table.
   * - Scrub walk
     - While any flag is set, no patrol or hotspot request is offered to the scheduler. The line
       that is due stays due, and the walk takes no step.
   * - Write path
     - Full-line AXI writes go on: they use the forwarded clocks, not rck.

A line result is LOST exactly when its last beat was, because the line result register takes the
delayed flag as it stood at the edge at which that beat entered E3.

16.6 Register and interrupt
---------------------------

STATUS[9:7] is LANE_DEAD[2:0], read-only, 0 after rst_core_n. It is a clk_core field read through
the register file's existing read mux, so no synchroniser is added. When a flag sets, IRQ_STATUS
bit 4 (CAL_FAIL) is set in the next cycle, as an event of its own beside calibration's: each flag
that sets gives one event. The interface specification gives what software sees and does.

16.7 Resets and the flush
-------------------------

.. list-table:: Resets and release 2.1's logic
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Action
   * - rst_core_n
     - Clears the flags, the monitors, the backstop, and the record that a LOST line was logged.
       Disarms the monitors until calibration ends again, and reruns calibration. The toggle flops are
       held while lane_cal_rst_n is asserted.
   * - rst_mem_n
     - Changes nothing of release 2.1's logic. The backstop count holds at zero, and its level rule
       is off, during the memory reset. Reads in flight end with SLVERR as in release 2.0, and the
       flush clears the FIFOs. The monitors stay armed (CAL_DONE), so a lane whose rck stops or
       never starts again is declared dead.
   * - Flush
     - Clears the lanes (lane_rst_n) and the clk_core sides of the FIFOs as in release 2.0. A dead
       lane's lane_rst_n may never end; its FIFO then stays empty, which E0 ignores.
   * - hresetn
     - Changes nothing of release 2.1's logic.
   * - test_mode
     - The reset synchronisers are bypassed as in section 2.2. The ECO's flops are off the scan
       chains (section 16.8).

16.8 The metal-only change and the scan exception
-------------------------------------------------

The change is made on release 2.0's routed layout from its spare cells alone: spares are connected
in the metal and via layers and nets are routed again, and no cell is added, removed, moved or
resized. A tie cell whose every load the change takes is given one unused spare input from another
tie, so that every cell of release 2.0 keeps a connection. The ECO's registers are spare flops
(sg13g2_dfrbpq_1, reset flops with no scan input). Those in clk_core take a net of the clk_core
tree with no clock gate between it and the root, because a gated leaf would stop the counts while
the tags stay taken. Each toggle flop takes a net of its own lane's rck tree. A flop takes the
nearest leaf within 120 um that has room for another load. The kit's fan-out limit of 8, which
sign-off holds on clocks too, leaves 177 of the 194 ungated clk_core leaves of release 2.0 full,
and the others lie away from most spares, so most ECO flops take the net of the buffer level just
above the leaves, one buffer earlier than the leaves' sinks (run r19 gives the count). Their resets come
from the resets of their domains: core_rst_n for clk_core, lane_cal_rst_n[N] for lane N's toggle
flop. Hold and antenna repairs of the new routes use spare buffers and layer changes only.

The requirements ask that every flop be on a scan chain. The ECO's registers are the one exception:
spare flops have no scan input, and stitching them would change the chains and the base layers.
They are listed below by their function; the run record of the ECO layout names the spare
instance that holds each. Scan cannot set or observe them, so the stuck-at faults of the monitors,
the backstop, the flags and the gates that use them are not covered by the scan patterns: 46 flops
and 153 gates, under 0.6% of the block's cells (run r19). The bench covers their function, and
the scan shift check counts them on a line of their own while every other flop must still be on
a chain.

.. list-table:: ECO registers
   :header-rows: 1
   :widths: 30 14 56

   * - Register
     - Clock
     - Function
   * - rck toggle, one per lane
     - rckN
     - changes on every rising rck edge
   * - synchroniser stages 1 and 2, one pair per lane
     - clk_core
     - the toggle in clk_core
   * - previous value, one per lane
     - clk_core
     - the change compare
   * - run flop, one per lane
     - clk_core
     - one cycle without a change while armed
   * - LANE_DEAD, one per lane
     - clk_core
     - the sticky flag
   * - LANE_DEAD delayed, one per lane
     - clk_core
     - the event of a flag that sets
   * - any flag delayed, one copy each for the decoder, the return unit and the scrub walk
     - clk_core
     - the LOST decision beside each unit
   * - FIFO level, one per lane
     - clk_core
     - the backstop's view of the FIFO, one cycle late
   * - two quiet cycles, one per lane
     - clk_core
     - the monitor's verdict, registered
   * - backstop run, FIFO empty (one per lane), count (five bits), last state, verdict (one per
       lane)
     - clk_core
     - LANE_WAIT
   * - any flag delayed twice
     - clk_core
     - the LOST decision of the line result
   * - line result LOST
     - clk_core
     - the scrubber's view of the registered line result
   * - LOST logged
     - clk_core
     - one LOST line reaches the scrubber per core reset

16.9 Cases left open
--------------------

- All three lanes dead at once, as with a lost clk_mem or board clock: no live lane holds a beat,
  so no beat is popped and reads wait as in release 2.0. The flags and the interrupt are still set.
- All three lanes failed calibration while their rck clocks run: no lane pushes, both backstop
  rules need a live lane that holds a beat, and the monitors see the clocks run, so no flag sets
  and reads wait. CAL_FAIL and CAL_RESULT show the failure.
- A stop of one rck edge at the 7.5 ns grade (section 16.2), and a stop of any length that ends
  before it is seen: such a stop can slip a lane, whose beats may then decode as a wrong
  correction, as in release 2.0.
- Erasure decoding, which would keep a dead lane's lines correctable: a dead lane replaces four
  symbols of each codeword, beyond the code's two, and erasure decoding needs a new decoder.
- A dead lane's data is never used again until a core reset, even if its clock returns.

16.10 Equivalence with release 2.0
----------------------------------

In every state in which no flag and no delayed copy of one is set, and neither the monitors' nor
the backstop's verdict is about to set one, the patched RTL's next state and outputs equal release
2.0's: E0's pop, the decoder's classes, the line results, the scrub requests, the register reads
and the interrupts are release 2.0's. The project's proof of this is ``make eco2-formal``, with its
failing case ``make eco2-formal-fails``.

16.11 Read completion bound
---------------------------

With RREADY held high, every AXI read that is outstanding when a lane stops, or that is accepted
later, ends within 10 us of the later of the stop and its AR handshake. Detection takes at most
0.26 us (section 16.3, the backstop at 7.5 ns, or 45 ns by the monitor). The queue holds at most
QUEUE_DEPTH = 8 requests and the read tags eight READs; each READ takes at most about 0.4 us on
the pins with a row change and a REFRESH before it (tRP + tRCD + tRFC + CL + 8 beats at the
timing fields' largest legal values of section 3.4's defaults), so the sixteen lines ahead of a
read end within about 6.4 us, and the R generator sends a line's beats in eight cycles. The bench
checks the 10 us bound in every dead-lane run.

17 Release 2.2, power recovery at 160 MHz
=========================================

Release 2.2 keeps the function of release 2.1 cycle for cycle at every port and cuts the power
that the clk_core logic draws while it has nothing to do. Release 2.1 draws 30.02 mW at the
workload (typical corner, clk_core at 6.25 ns), 10.12 mW of it in the clock network. Most of that
power is spent on clock edges that load no new value: 1,563 of the 4,926 clk_core registers of
release 2.1 take every edge, at about 7 uW each, and the clock buffers above them switch on every
cycle too, although about 62% of the run is the power-up wait and calibration with the clk_core
logic idle. The power changes are coarse clock gates over the units and stages that held those
registers, gates on the SRAM read-data registers, clock gates on the launcher's bank counters,
decoder inputs that hold still between beats, and data writes to the write buffer that are no
longer sent when they would change no byte.

Every gate is an ``mctl_clock_gate``, whose test enable is ``clock_gate_test`` (scan_en), so that
every gate passes in scan shift. No pipeline changes: decode still takes at most five clk_core
cycles from the crossing FIFO to the AXI R register, the hazard match still resolves in the
accepting cycle, and the capture FIFOs keep their behaviour of release 2.1.

17.1 Power of release 2.1
-------------------------

Release 2.1 draws 30.02 mW over the whole workload run and 41.01 mW over the sustained-read window,
typical corner, with clk_core at 6.25 ns. The clock network takes 10.12 and 10.63 mW of that, and
the clock pins of flops about 13.9 and 14.5 mW more, so clocking is about 80% of the whole-run power
and 61% of the window's. Release 2.2 is held to at most 26.0 mW and 8.0 mW of clock network power
over the whole run, and to 10% less power and 15% less clock network power than release 2.1 over the
window, that is at most 36.91 mW and 9.03 mW.

Both figures come from sign-off's power check on release 2.1's final layout (level
``mctl_160_eco2``). The check simulates the workload run of the bench on the final netlist, annotates
every pin's activity and computes each instance's power with the extracted parasitics at the typical
corner. The runs are listed below.

.. list-table:: Baseline runs of release 2.1
   :header-rows: 1

   * - Run
     - Span (ns)
     - Folder
     - Made by
   * - Whole run (run r20)
     - 0 to 189,817
     - build/signoff/eco2_r3
     - the level's sign-off run
   * - Sustained reads
     - 120,034 to 151,704
     - build/signoff/eco2_power_window
     - make eco2-power-window

The window run is the same check with only a ``[power]`` table added to the level's configuration.
Its from_ns and to_ns are the bench figures seq_read_start_ns and seq_read_end_ns of the whole run,
so both runs average one and the same simulation. The window changes only the span over which
toggles and high time are counted. ``--only power`` brings its own layout export, extraction and
workload simulation, and took 6 minutes with four threads. Release 2.2 is measured the same way
(make lp-power-runs), and make lp-power-target compares the two windows.

The breakdown (the generated document Power of release 2.1) classifies every instance from the
netlist's connectivity. A clock cell lies on a net traced from a clock port, and a gated flop has a
clock gate between it and its port. The traced clock cells are exactly sign-off's clock group. The
internal power of each flop's clock pin is estimated from its clock rate and the Liberty energy of
the pin, and is taken out of sign-off's sequential figure. On ungated flops whose output never
toggles, the estimate is 79% to 99% of sign-off's internal power (median 98%). Every table sums to
sign-off's totals within 1%.

.. list-table:: Release 2.1 by kind (mW)
   :header-rows: 1

   * - Kind
     - Whole run
     - Sustained reads
   * - Clock network (buffers, inverters, gates)
     - 10.12
     - 10.63
   * - Clock pins of flops (estimate)
     - 13.94
     - 14.48
   * - Sequential, data side
     - 3.85
     - 6.25
   * - Combinational
     - 1.26
     - 2.70
   * - Macros (sign-off)
     - 0.85
     - 6.95
   * - Leakage
     - 0.01
     - 0.01
   * - Total
     - 30.02
     - 41.01

The clock pins of the 1,563 ungated clk_core flops are the largest single item, 9.85 mW over the
whole run and 9.66 mW over the window, against 0.35 and 0.71 mW for the 3,363 gated ones. The
ungated clk_core flops lie mostly in the read path (693 flops, 3.87 mW in the window), the
scheduler (342, 2.22 mW), the scrubber (218, 1.46 mW), the AXI front end (134, 0.90 mW), the
register port (59, 0.40 mW) and the write path (56, 0.34 mW). ECO 2's 43 clk_core flops add
0.37 mW, and they stay ungated. The 602 ungated clk_mem flops draw 2.31 and 2.46 mW, 516 of them in
the launcher.

The clock network power goes almost wholly into trees above the gates, which toggle on every edge.
The clk_core tree above the gates draws 6.81 mW in both spans, the clk_mem tree 1.53 mW and the three
rck trees about 0.87 mW. The clk_core clock gates draw 0.44 and 0.47 mW, and the small trees below
them 0.19 and 0.45 mW. Of the clk_core tree, 3.49 mW drives branches shared by several units and cannot
be given to one of them. In the clk_core buffers about half of the power is internal and half is the
switching of the leaf nets and clock pins.

By unit, the read path is the largest, 13.55 mW over the whole run and 22.90 mW over the window.
Its window figure holds 6.95 mW of return buffer accesses, 5.48 mW of flop clock pins and 5.08 mW
on the data side of its flops. The launcher, scheduler, scrubber and AXI front end draw 2.1 to
3.5 mW each, and most of it is clock pins and clock tree, which toggle whether the unit works or
not. The return buffer takes 7.77 writes and 7.77 reads per line in the window (7.54 over the
whole run), so nearly every beat is buffered.

The data side of the read path's flops draws 2.34 mW over the whole run in the three lanes'
capture registers and FIFO words, although the lanes capture only eight beats per READ. The bench
drives every DQ input at about one toggle per rck cycle whether a read is under way or not, and
each ungated capture register passes that to the D pins of the gated FIFO words.

17.2 Choice of the power changes
--------------------------------

The levers are ranked below by the gain that the table allows in the sustained-read window. A gain
is reached only in the cycles in which the gate is closed or the toggle is removed, so each figure
is an upper bound, and over the whole run, where the clk_core logic is idle for about 62% of the
time, most of it is reached.

.. list-table:: Levers and the gain the table allows (mW)
   :header-rows: 1

   * - Lever
     - Upper bound in the window
     - Upper bound over the whole run
     - Notes
   * - Coarse gates on the ungated flops of each unit
     - 9.25 for the clk_core flops of the seven units, of which the write path, scrubber and
       register port, idle in the window, give about 2.2 (2.5 with the write path's clk_mem flops)
     - 9.44
     - The scheduler and the read path are busy in sustained reads, so most of their 6.1 mW stays
       in the window. The AXI front end gains only on its AW, W and B slices. ECO 2's flops, the
       registered readies and the reset synchronisers stay ungated.
   * - Clock buffers below those gates
     - about 1.2 for the write path, scrubber and register port branches (0.41, 0.64 and 0.13)
     - up to 6.63 in branches that feed one unit (every clock), while the 3.49 of shared
       branches stay
     - This is the lever that moves sign-off's clock figure. The window target needs 1.6 mW, so the
       gated branches must start high in the tree, or the tree must also be rebuilt for power.
   * - Clock tree for power (fewer levels, smaller buffers, gates at their sinks)
     - up to about 3.3 (internal power of the clk_core buffers), realistically a fraction
     - same
     - The fan-out limit of 8 and the skew and insertion limits bound it.
   * - Idle datapath (capture registers held while no window is open)
     - small, because the lanes capture nearly all the time in sustained reads
     - about 2.1 in the capture registers and FIFO words of the three lanes
     - The capture FIFOs keep their 2.1 behaviour, so this needs the capture register held, not
       the FIFO. The gain rests on the bench's idle DQ toggling.
   * - Memory accesses
     - under 0.1 (32 write-buffer writes in the window, four patrol lines of eight beats, with no
       read of them in the window)
     - under 0.1
     - Every return buffer access carries a beat that is used, and the bypass cannot widen
       without changing R timing.
   * - Sizing (power recovery off critical paths)
     - a fraction of the 2.70 mW combinational power
     - a fraction of 1.26
     - Held to +0.15 ns worst setup and +0.040 ns worst hold at the slow corner.

17.3 Power changes and expected gain
------------------------------------

The gains below are estimates. Each gate's saving is the number of registers behind it, from the
synthesized netlist, times about 7 uW for a clk_core register and 4 uW for a clk_mem register
(release 2.1's per-register power at the workload, run r20), times the fraction of cycles in
which its enable is low. The fractions were measured in simulation of the workload run
(+test=workload +seed=1), over the whole run and over the sustained-read window that the bench
prints (seq_read_start_ns 120,034 to seq_read_end_ns 151,704). The clock buffers and inverters
below a closed gate stop as well, which the register estimate leaves out, and the 33 gate cells and
24 registers that the change adds cost about 0.4 mW. Layout power from sign-off replaces
these figures.

.. list-table:: Expected gain of each power change (estimate)
   :header-rows: 1
   :widths: 44 10 12 12 11 11

   * - Change
     - Registers
     - Enable high, whole run
     - Enable high, sustained reads
     - Saving, whole run (mW)
     - Saving, sustained reads (mW)
   * - Decoder stages E0 to E3 (four gates)
     - 398
     - 20.5%
     - 61.3%
     - 2.20
     - 1.08
   * - Line report of the read path
     - 35
     - 2.6%
     - 7.7%
     - 0.24
     - 0.23
   * - R generator and head copies of the return unit
     - 88
     - 33.8%
     - 99.9%
     - 0.41
     - 0.00
   * - Return buffer read-data registers
     - 64
     - 19.1%
     - 58.7%
     - 0.36
     - 0.18
   * - Scheduler age matrix, dependency matrix, entry state, write issue order
     - 148
     - 0 to 12.6%
     - 0 to 35.6%
     - 0.98
     - 0.89
   * - Write-buffer line flags of the scheduler
     - 64
     - 0.1%
     - 0.2%
     - 0.45
     - 0.45
   * - Scrubber walk, event log control, log and CE table read data
     - 181
     - 0 to 1.3%
     - 0 to 0.2%
     - 1.27
     - 1.27
   * - Write results of the B queue
     - 64
     - 0.0%
     - 0.0%
     - 0.45
     - 0.45
   * - Write path clearing, done report, tag pipeline, tag read data
     - 59
     - 0 to 0.5%
     - 0 to 1.2%
     - 0.42
     - 0.42
   * - Write buffer read data on clk_mem
     - 72
     - 0.2%
     - 0.0%
     - 0.29
     - 0.29
   * - Launcher bank counters and open rows on clk_mem
     - 124
     - 37.4% and 0.2%
     - 99.8% and 0.4%
     - 0.39
     - 0.21
   * - Partial bytes of the configuration registers
     - 38
     - written only
     - written only
     - 0.27
     - 0.27
   * - All changes, registers only, less the added cells
     - 1,335
     -
     -
     - 7.3
     - 5.3

After the change 442 of the 4,944 clk_core registers and 412 of the 729 clk_mem registers take
every edge. The register saving alone would bring the whole run from 30.02 mW to about 22.7 mW,
under the limit of 26.0 mW. The limit of 8.0 mW of clock power rests on the buffers below the new
gates, which the estimate leaves out, and on the clock tree of the layout. In the sustained-read
window the register saving alone is about 5.3 mW, against the project's target of 10% of that
window's power in release 2.1.

17.4 Coarse clock gates
-----------------------

Each gate passes the edge that ends a cycle in which its enable is high, and its latch holds the
enable through the high phase of the clock. Every enable is a function of the next state of the
registers behind the gate: it is high in every cycle at whose end one of them would load a value
other than its own. A gate therefore needs no wake-up cycle, and the first load after an idle
period happens at the same edge as in release 2.1. The enables come from registers, from the
valid and event signals that the registers' own load conditions already use, or from a few gates
on both, and none of them adds logic to the SRAM read path or the hazard match. An input channel's
gate includes the pin's valid where a pin starts the load.

The gates, their clocks and their enables are listed below. The wake-up column gives the cycle
relation between the enable and the first load.

.. list-table:: Coarse clock gates
   :header-rows: 1
   :widths: 30 8 7 37 18

   * - Gate
     - Clock
     - Registers
     - Enable
     - Wake-up
   * - u_rpath.u_e0_gate
     - clk_core
     - 96
     - beat_pop
     - loads e0_word at the pop edge
   * - u_rpath.u_e1_gate
     - clk_core
     - 96
     - e0_valid or the decoder wake count
     - loads E1 at the edge after the pop
   * - u_rpath.u_e2_gate
     - clk_core
     - 110
     - e1_valid or the decoder wake count
     - one stage later
   * - u_rpath.u_e3_gate
     - clk_core
     - 96
     - e2_valid, the decoder wake count, or lane_dead_decoder differing from lane_dead_line
     - one stage later; the edge after a dead-lane flag changes
   * - u_rpath.u_report_gate
     - clk_core
     - 35
     - line_done
     - loads the line result with lres_valid
   * - u_rpath.u_return.u_generator_gate
     - clk_core
     - 88
     - a line held (head_valid), a buffer read in either read stage, a beat arriving, or an AR
       pushed
     - same edge
   * - u_rpath.u_return.u_rbuf_lo.u_b_rdata_gate, u_rbuf_hi.u_b_rdata_gate
     - clk_core
     - 32 each
     - a read at the previous edge, or the first edge after reset
     - the edge after the read
   * - u_sched.u_age_gate
     - clk_core
     - 28
     - allocate
     - same edge
   * - u_sched.u_depend_gate
     - clk_core
     - 56
     - allocate, or any entry blocked
     - same edge
   * - u_sched.u_state_gate
     - clk_core
     - 40
     - allocate, mem_up_core low, wdone_valid, lres_valid, driven_pop, or any entry ready to
       issue
     - same edge
   * - u_sched.u_wif_gate
     - clk_core
     - 24
     - append_write
     - same edge
   * - u_sched.u_wblines.u_line_gate
     - clk_core
     - 64
     - an allocation, a B sent, a burst driven, or a write-back cancelled
     - same edge
   * - u_scrub.u_walk.u_walk_gate
     - clk_core
     - 39
     - refresh_tick, a request taken, a table scan granted or answered, a region retired or made
       hot, or patrol disabled while its count or due flag is set
     - same edge
   * - u_scrub.u_log.u_log_gate
     - clk_core
     - 78
     - a pop requested or pending, a prefetch under way, an entry offered, or a logged or dropped
       pulse to clear
     - same edge
   * - u_scrub.u_event_log.u_rdata_gate, u_scrub.u_ce_table.u_rdata_gate
     - clk_core
     - 48 and 16
     - a read at the previous edge, or the first edge after reset
     - the edge after the read
   * - u_axi.u_bqueue.u_line_gate
     - clk_core
     - 64
     - bdone_valid, or a ready head
     - same edge
   * - u_wpath.u_done_gate
     - clk_core
     - 21
     - the last W beat of a burst accepted, clearing under way, or wdone_valid to clear
     - same edge
   * - u_wpath.u_delay_gate
     - clk_core
     - 30
     - a tag read or set, or any of them in the three-cycle pipeline
     - same edge
   * - u_wpath.u_wbuf_tag.u_a_rdata_gate
     - clk_core
     - 8
     - a read at the previous edge, or the first edge after reset
     - the edge after the read
   * - u_wpath.u_wbuf_lo.u_b_rdata_gate, u_wbuf_hi.u_b_rdata_gate, u_wbuf_tag.u_b_rdata_gate
     - clk_mem
     - 32, 32 and 8
     - a read at the previous edge, or the first edge after rst_mem_n
     - the edge after the read
   * - u_launch.u_exec.u_timer_gate
     - clk_mem
     - 72
     - any bank or command counter above zero, an operation held (current_valid), or
       banks_unknown
     - same edge
   * - u_launch.u_exec.u_row_gate
     - clk_mem
     - 52
     - issue_active
     - same edge

Three enables cover more edges than the exact next state, so that a pin or a deep term stays off
them. Every pop of the B queue has a ready head, so the ready head stands for the pop and
axi_bready is not on the enable. A dependency bit clears only once set, so any blocked entry stands
for the bits that clear. A pick needs an entry ready to issue, so a ready entry stands for the
pick in u_state_gate. In the launcher every command needs an operation in hand, and the counters
stop at zero, so current_valid and a running counter stand for the commands.

The SRAM wrappers hold one flop per port that records a read (en and not write) and one wake flop
that a port's reset sets and the first edge clears. A macro's output changes only on a read, so
its read-data register loads a new value only on the edge after a read, or on the first edge
after a reset, which cleared the register but not the macro output. The gate adds its delay to the
DOUT registers' clock, which only moves their capture later than the macro's clock, so the rule of
release 2.0 that a macro's clock arrives no later than its DOUT registers still holds.

The launcher's DQ output registers (lane_dq_o) load only with stage2_valid and would save about
0.35 mW behind a gate. They are left on the clk_mem leaves of their lanes, because the forwarded
clocks are matched to those leaves and a gate in the DQ registers' clock alone would move the
write window against them.

17.5 Decoder inputs held still
------------------------------

In release 2.1 the E0 word loaded the capture FIFOs' head words on every edge, and the decoder
stages computed on whatever the FIFOs held. In release 2.2 e0_word loads only on a pop and holds
between beats, so the inputs of the syndrome, locator and search stages change only on the edge
after their valid was set. The words are qualified by their valid bits all the way to the line
result, the return buffer and the write buffer, so nothing outside the read path sees the held
values. The line result (lres_entry to lres_count) loads only with lres_valid for the same reason.
The inputs of the write path's encoder already change only with a write beat and need no change.

The stage registers reset with core_rst_n, while e0_word resets with the crossing (xing_rst_n).
A two-bit wake count, set by xing_rst_n and by mem_up_core low, holds all three stage gates open
through either reset and for three edges after it, so that the reset word reaches E3 as it did in
release 2.1. E3 also takes the edge after the dead-lane flag changes, because the flag forces the
error class in E3 (section 16.5).

17.6 Memory accesses
--------------------

The write path no longer enables the write-buffer data macros for a data write whose byte mask is
all zero: a merge beat that the AXI burst wrote whole, or a W beat with no strobe. Such a write
left the macro unchanged. Every other access of release 2.1 carries data that is used, so the
access counts below are otherwise equal. The counts were measured in simulation, per macro port,
and agree with release 2.1 except where stated.

.. list-table:: Macro accesses per run
   :header-rows: 1
   :widths: 40 30 30

   * - Macro port
     - Workload run
     - Partial-write run
   * - Write buffer data, port A writes (each of two macros)
     - 80
     - 3,824 (4,009 in release 2.1)
   * - Write buffer data and tags, port B reads
     - 40
     - 3,125
   * - Write buffer tags, port A reads and writes
     - 0 and 80
     - 1,696 and 3,504
   * - Return buffer, writes and reads (each of two macros)
     - 5,792 and 5,792
     - 2,641 and 2,635
   * - CE table, reads and writes
     - 392 and 661
     - 40 and 1,177
   * - Event log, writes
     - 273
     - 1,169

The workload has no merge, so this change saves nothing there. The CE table's and the log's
256 clearing writes after each core reset are needed, because the macros have no reset. Return
buffer reads that the R register drops are issued again as in release 2.1, since removing them
would change the generator's pipeline.

17.7 Enable rule and resets
---------------------------

A gate whose enable follows its registers' next state keeps every edge that follows a reset
release. The registers that another domain's reset changes, or whose post-reset values differ from
their next state, are kept on ungated clocks or behind an enable that holds open, as listed below.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Clock
   * - Registered readies of the AXI slices (ready_q) and of the AHB port
     - ungated, as in release 2.1
   * - CE table and event log clearing (clearing, clear_index)
     - ungated; the read-data gates open on the first edge after core_rst_n
   * - Decoder stages after xing_rst_n or mem_up_core
     - held open by the wake count from the reset's assertion until three edges after its release
   * - Queue entry state after mem_up_core falls
     - u_state_gate is open while mem_up_core is low, and later changes are events of its enable
   * - Return unit's abort count, the scheduler's replay pointer, driven count and xing_hold,
       the tag FIFO pointers and the capture FIFOs' core side
     - ungated
   * - Write buffer read data after rst_mem_n
     - the wake flop opens the gate on the first clk_mem edge after the reset

ECO 2's clk_core registers (the rck monitors' synchronisers and counts, the backstop count and
LANE_DEAD flags in mctl_lane_watch, the flag copies lane_dead_decoder, lane_dead_return and
lane_dead_line, lres_lost, lost_logged and the scrubber's lane_dead_seen) stay on clock nets with
no gate above them, because the monitor's two-cycle wait holds only if every clk_core edge samples
the toggle. On the synthesized netlist all 46 of ECO 2's registers trace back to their clock
roots through buffers and inverters alone.

17.8 Scan
---------

Every coarse gate is an ``mctl_clock_gate`` with its test enable on clock_gate_test, so every gate
passes in scan shift and shift timing is that of release 2.1. Capture cycles use the functional
enables. ECO 2's registers are now ordinary flops of the RTL, which scan replacement and stitching
take onto the chains like any other, so the scan exception is back to the spare cells alone.
The scan coverage that release 2.1 gave up (section 16.8), the stuck-at faults of ECO 2's 46
registers and of the logic between them (153 gates in release 2.1's ECO netlist), is regained:
the layout's 8 chains hold 6,867 scan flops, ECO 2's 46 registers among them, and only the 975
spare cells stay off the chains (scan shift check of run r33), against 6,797 scan flops in
release 2.1.

17.9 Idle bounds
----------------

The activity check counts, for each coarse gate, the rising edges of its gated clock in the idle
stretches of the workload run and fails beyond the gate's bound. An idle stretch is an interval
of at least 64 clk_core cycles between the release of rst_core_n and the end of the run in which
no arvalid, awvalid, wvalid or AHB transfer is asserted, and a bound applies to the sum over all
stretches. The run has 205 stretches with 18,755 clk_core cycles (11,722 clk_mem cycles), the
longest of 609 cycles. Refresh, patrol scrubbing and calibration go on in them, and each bound
counts what a gate's unit does there.

The bounds are built from three counts:

- P = 20 patrol lines. The idle cycles hold at most 19 refresh intervals at TIMING1's default of
  1,040 cycles, with one patrol line per interval at the default PATROL_DIV, and one more for a
  partial interval.
- D = 20 read lines. The workload's two read phases end in idle stretches, and each drains at
  most the eight queue entries and the two ARs held in the AR slice.
- W = 16 write lines. Each of those stretches drains at most eight write entries.

A line takes eight beats, and calibration issues one WRITE and 32 READs of the reserved line. The
bounds and the edges measured in simulation on release 2.2 are given below. With an enable stuck
at 1 a clk_core gate passes 18,755 edges and a clk_mem gate 11,722, far beyond every bound.

.. list-table:: Idle bounds
   :header-rows: 1
   :widths: 34 36 15 15

   * - Gate
     - Derivation
     - Bound
     - Measured
   * - u_e0_gate to u_e3_gate
     - 8 beats x (P + D), and 3 wake edges
     - 323
     - 158 to 162
   * - u_rpath.u_report_gate
     - one per line, P + D
     - 40
     - 21
   * - u_return.u_generator_gate
     - 32 cycles per read line held, 32 x D
     - 640
     - 254
   * - u_rbuf_lo and u_rbuf_hi read data
     - two reads per beat, one of them dropped, 16 x D, and 1 wake edge
     - 321
     - 160
   * - u_sched.u_age_gate
     - one per allocation, P + D
     - 40
     - 5
   * - u_sched.u_depend_gate, u_sched.u_state_gate
     - 8 cycles per line, 8 x (P + D)
     - 320
     - 5 and 36
   * - u_sched.u_wif_gate
     - one per write append, P + W
     - 36
     - 0
   * - u_sched.u_wblines.u_line_gate
     - three events per write-buffer line, 3 x (P + W)
     - 108
     - 2
   * - u_scrub.u_walk.u_walk_gate
     - tick, request and two scan edges per refresh interval, 4 x P, and one hotspot search of
       256 regions at two edges each
     - 592
     - 5
   * - u_scrub.u_log.u_log_gate
     - four edges per logged event, 4 x (P + D)
     - 160
     - 0
   * - u_scrub.u_event_log read data
     - one prefetch per event, P + D, and 1 wake edge
     - 41
     - 0
   * - u_scrub.u_ce_table read data
     - two reads per line, 2 x (P + D), 256 hotspot scan reads and 1 wake edge
     - 337
     - 12
   * - u_axi.u_bqueue.u_line_gate
     - result and pop per write, 2 x W
     - 32
     - 0
   * - u_wpath.u_done_gate
     - ten edges per burst, 10 x W
     - 160
     - 0
   * - u_wpath.u_delay_gate
     - ten edges per merge or scrub line, 10 x (P + W)
     - 360
     - 16
   * - u_wpath.u_wbuf_tag tag read data
     - one read per merge beat, 8 x W, and 1 wake edge
     - 129
     - 0
   * - u_wbuf_lo, u_wbuf_hi and u_wbuf_tag read data (clk_mem)
     - 8 beats x (P + W), and 1 wake edge
     - 289
     - 0
   * - u_launch.u_exec.u_timer_gate (clk_mem)
     - 24 cycles per line and per calibration command, 24 x (P + D + 33), and 16 per refresh,
       16 x 20
     - 2,072
     - 785
   * - u_launch.u_exec.u_row_gate (clk_mem)
     - one ACTIVE per line and calibration command, P + D + W + 33, rounded up
     - 90
     - 3

The longest counter that a command loads at the TIMING defaults is the landing wait after a READ,
CL + 14 and so at most 17 clk_mem cycles, and 24 cycles per command leave room for the tRC wait
before a line's ACTIVE. A refresh holds the counters for tRP and tRFC, under 16 cycles.

17.10 Timing of the enables
---------------------------

A coarse gate drives a whole subtree, so its clock arrives 0.5 to 1 ns ahead of the leaves, and
its enable must settle before that earlier edge. Every enable above starts at registers and passes
at most the few gates of an OR of valid and event terms. The deepest are beat_pop (the capture
FIFOs' empty flags through the dead-lane select), allocate (the grants of the accepting cycle,
without the hazard match) and issue_active in clk_mem, whose period is 10 ns.

Synthesis of the 2.2 RTL with the 160 MHz constraints gives 26,057 cells against 25,988 for
release 2.1, and 6,867 registers and 239 clock gates against 6,843 and 206. Timed on that netlist
at the slow corner with ideal clocks, the clock-gating setup slack of the new clk_core enables is
3.5 ns (u_scrub.u_walk.u_walk_gate) to 5.4 ns, and of the clk_mem enables 5.8 to 9.1 ns. Release
2.1's tightest gate enable, u_axi.u_bqueue.u_head_gate with 2.1 ns, is unchanged. These are
estimates before the clock tree, and the clock-gating checks of the layout decide the margins.

17.11 Layout and clock tree
---------------------------

Release 2.2 is a new base-layer layout on release 2.0's floorplan, macro places and channels,
with release 2.1's outline, pins and pin order, which the level's frozen table holds against
release 2.1's final DEF. ECO 2's registers are ordinary flops of the RTL, so scan replacement and
stitching take them onto the chains. The spare cells return as in release 2.0: 75 clusters of
the same mix over the three logic regions (32 in the south arm, 24 in the corridor and 19 in the
narrow arm, 975 cells), placed after stitching with every input tied.

The clock tree is built for power where the limits allow it, and each change was kept only where
a run measured a gain (runs r24 to r32):

- The tree aims at 0.19 ns of slew at the slow corner, against 0.12 ns in release 2.0. The
  clk_core tree then has 10 levels instead of 12 and the tree's own estimate falls by 17%. The
  kit's flops draw the same clock pin energy for any edge up to about 0.3 ns, and the typical
  corner's clock slew is 112.6 ps against sign-off's limit of 150 ps.
- Sinks are clustered eight to a leaf, which is the kit's fan-out limit on every clock net.
- The coarse gates put most DOUT registers behind a gate, which made their clock later than
  the placement estimate. Each macro clock pin takes a buffer from a net with room, so that it
  leads its DOUT registers by 0.4 ns at placement. The lead is 0.36 to 1.06 ns at the slow
  corner on the routed layout.
- A spare cluster with no register on the ungated clk_core within 100 um of its flop moves to
  the nearest one, and a leaf with no free load near a cluster is split. Each of the 75
  clusters then has one to fifteen free loads on an ungated clk_core leaf within 120 um. Of
  the 75 clusters, 36 are no longer on release 2.0's even grid and moved up to 291 um, because
  the coarse gates leave no ungated clk_core register near the rest.
- Hold is repaired to 0.07 ns, not 0.03 ns, in the routed ECO stage, because sign-off read hold
  into the write buffers' data pins 17 ps under the flow's extraction.
- In release 2.3, each clock gate of clk_mem and the rck clocks whose registers' centre lies more
  than 50 um from it moves there before detailed placement. These clocks keep their skew within
  0.5 ns, and a gate that placement pulls towards its enable logic leaves a subtree of its own
  that the tree cannot balance. The clk_core gates stay where placement puts them.

Four levers gained nothing and were taken out: clock nets held to Metal4 and Metal5 (the clock
routes already lay there), clk_core's clock gates moved to the centroid of their sinks (0.2 mW
more on the ungated tree), a tree skew bound of 0.5 ns, and a tree without the 16x cells. The flow's power
recovery after timing closure (downsizing off critical paths) found no move with the setup
margin of 0.15 ns kept, and without a margin it spent 0.27 ns of setup for about 0.01 mW, so it
is not applied (run r28). The stock recovery step of the flow stops at once when more than one
corner is loaded, so the router's own recovery command was used for that trial.

The layout and its clock trees are summarized below against release 2.1, from the level's
sign-off run (run r33) and the project's clock-tree check.

.. list-table:: Layout and clock trees of release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.1
   * - Placed cells, cell area
     - 35,757, 731,604 um2
     - 35,476, 724,220 um2
   * - Utilization, spares included
     - 51.5%
     - 51.2%
   * - Clock gates, clk_core registers behind a gate
     - 239, 4,502 of 4,944
     - 206, 3,363 of 4,926
   * - Skew and insertion, clk_core, slow corner (ns)
     - 0.349 and 1.254
     - 0.313 and 1.277
   * - Skew and insertion, clk_mem, slow corner (ns)
     - 0.299 and 1.536
     - 0.439 and 1.706
   * - Skew and insertion, rck, slow corner (ns)
     - 0.156 to 0.230 and 0.770 to 0.922
     - 0.077 to 0.271 and 0.757 to 0.923
   * - Lane spread, lanes 0 to 2, slow corner (ns)
     - 0.371, 0.583, 0.515
     - 0.439, 0.326, 0.274
   * - Worst setup, func and shift, slow corner (ns)
     - +0.352, +0.550
     - +0.192, +0.644
   * - Worst hold, func and shift, fast corner (ns)
     - +0.087, +0.080
     - +0.047, +0.047

17.12 Lockstep with release 2.1
-------------------------------

Release 2.2 is held to release 2.1 by simulating both RTLs together under the
locked testbench. A top module named ``mctl``, with the block's ports and
parameter, takes the block's place in the testbench. It contains the 2.2 RTL,
which drives every output back to the testbench, and the 2.1 RTL (release 1.0
with the ECO 1 and ECO 2 patches), whose outputs go to the comparison alone.
Both instances receive every input. The modules and packages of each release
are copied and prefixed at build time (``v21_`` and ``v22_``), so that both
compile into one simulation, while the kit's cell and SRAM models are shared.
The testbench reaches no signal inside the block, so it runs unchanged.

Every output port (35 ports, 268 bits) is compared in four states 1 ps after
both edges of each of the six clocks (clk_core, clk_mem, hclk, rck0, rck1 and
rck2). By then the zero-delay logic of the edge has settled, whereas a sample at
the edge itself would race with the gated registers of release 2.2, which load a
few delta cycles after their ungated counterparts. An unknown value must meet an
unknown value. The first 20 differences of a run are reported as errors with
the port, the time, the edge and both values, and the run ends with the number
of samples and the differences per port. A run passes when the testbench passes
on release 2.2, samples were taken and no sample differs. Before any run, the
runner checks that the comparison covers exactly the output ports of both
releases.

The lockstep covers every run of the design file, listed below with the result
on the power patch under test (sha256 f3b6be2c) and the gate list (sha256
4b5772e1).

==================================================================== ======= ========= ===========
Run                                                                  Bench   Samples   Differences
==================================================================== ======= ========= ===========
``+test=workload +seed=1``                                           pass    231,507   0
``+test=partial +seed=1 +then=lane_live``                            pass    285,817   0
``+test=errors +seed=1 +then=lane_dead +lane=0``                     pass    310,063   0
``+test=reset_core +seed=1``                                         pass    718,607   0
``+test=reset_mem +seed=1 +then=lane_short``                         pass    222,059   0
``+test=reset_ahb +seed=1 +then=lane_start +rck_stopped=1``          pass    192,272   0
``+test=calibration +seed=1``                                        pass    328,358   0
``+test=drift +seed=1 +then=lane_dead +lane=1``                      pass    187,393   0
``+test=fill +seed=1``                                               pass    240,123   0
``+test=retry +seed=1 +then=lane_two``                               pass    215,674   0
``+test=axi +seed=1 +then=lane_live +then_period_ns=7.5``            pass    256,677   0
``+test=random +seed=1 +then=lane_dead +lane=2 +then_period_ns=7.5`` pass    265,886   0
==================================================================== ======= ========= ===========

The twelve runs, three at a time, took between 35 and 76 s of wall time,
depending on the other load of the machine, and 47 s in the last set. The
reset_core run is the longest, at 17 to 35 s.

17.13 Gate activity in idle stretches
-------------------------------------

A gate stuck open passes every functional test, so each coarse gate is also held
to a bound on the edges that it passes while the block has nothing to do. An
idle stretch is an interval of at least 64 clk_core cycles of the workload run
(``+test=workload +seed=1``), after the first release of rst_core_n, in which no
clk_core edge samples arvalid, awvalid or wvalid asserted, nor an AHB transfer
(ahb_sel with a NONSEQ or SEQ ahb_trans). An unknown valid counts as asserted.
For each gate of the gate list, the rising edges of its gated clock inside the
stretches are summed and held against the gate's bound. The check runs inside
the lockstep's workload run and reaches the gates of release 2.2 by their
instance paths.

The check fails when a count exceeds its bound, when the list names a gate that
release 2.2 does not have, when the list is missing or has a line that cannot be
read, and when the run has no idle stretch. The gate paths are elaborated
against release 2.2 on their own before the runs, so that a wrong path is named
in the result.

The workload run has 205 idle stretches, with 18,755 clk_core cycles (117.2 us)
in all and 609 cycles in the longest. The counts below were measured on the
same patch as the lockstep.

============================================== ======== ========== ======= ==========
Gate                                           Clock    Idle edges Bound   All edges
============================================== ======== ========== ======= ==========
u_rpath.u_e0_gate                              clk_core 158        323     6,225
u_rpath.u_e1_gate                              clk_core 160        323     6,253
u_rpath.u_e2_gate                              clk_core 161        323     6,253
u_rpath.u_e3_gate                              clk_core 162        323     6,253
u_rpath.u_report_gate                          clk_core 21         40      779
u_rpath.u_return.u_generator_gate              clk_core 254        640     10,272
u_rpath.u_return.u_rbuf_lo.u_b_rdata_gate      clk_core 160        321     5,810
u_rpath.u_return.u_rbuf_hi.u_b_rdata_gate      clk_core 160        321     5,810
u_sched.u_age_gate                             clk_core 5          40      779
u_sched.u_depend_gate                          clk_core 5          320     779
u_sched.u_state_gate                           clk_core 36         320     3,830
u_sched.u_wif_gate                             clk_core 0          36      6
u_sched.u_wblines.u_line_gate                  clk_core 2          108     21
u_scrub.u_walk.u_walk_gate                     clk_core 5          592     24
u_scrub.u_log.u_log_gate                       clk_core 0          160     5
u_scrub.u_event_log.u_rdata_gate               clk_core 0          41      18
u_scrub.u_ce_table.u_rdata_gate                clk_core 12         337     410
u_axi.u_bqueue.u_line_gate                     clk_core 0          32      1
u_wpath.u_done_gate                            clk_core 0          160     1
u_wpath.u_delay_gate                           clk_core 16         360     154
u_wpath.u_wbuf_tag.u_a_rdata_gate              clk_core 0          129     18
u_wpath.u_wbuf_lo.u_b_rdata_gate               clk_mem  0          289     49
u_wpath.u_wbuf_hi.u_b_rdata_gate               clk_mem  0          289     49
u_wpath.u_wbuf_tag.u_b_rdata_gate              clk_mem  0          289     49
u_launch.u_exec.u_timer_gate                   clk_mem  791        2,072   7,088
u_launch.u_exec.u_row_gate                     clk_mem  3          90      34
============================================== ======== ========== ======= ==========

Every gate is within its bound. A gate stuck open would pass one edge in every
idle cycle of its clock (18,755 on clk_core and about 11,700 on clk_mem), far
above every bound.

Each check was seen to fail on a bad input, listed below. The RTL cases are
patches applied to the 2.2 copy.

=================================== ============================================ =================================================
Case                                Input                                        Result
=================================== ============================================ =================================================
Enable one cycle late               u_sched.u_age_gate enabled from a register   11 of 12 runs differ, 10 of them pass the
                                    of its enable                                testbench alone; first difference sd_a at
                                                                                 126,387.701 ns of the workload run (60 against 68)
Enable stuck at 1                   u_rpath.u_e1_gate enable tied high           18,755 idle edges against a bound of 323
Unknown gate                        a list naming u_axi.u_w_slice.u_coarse_gate  the gate is reported missing
Missing list                        a list path that does not exist              the list is reported unreadable
No idle stretch                     shortest stretch raised to 10^8 cycles       no stretch is reported
Output not compared                 an output port added to release 2.2          the runs do not start
=================================== ============================================ =================================================

The late enable shows why the lockstep is needed. The age matrix then loads a
cycle after its entry is allocated, so the scheduler picks another order of
commands. Reads still return correct data in a legal order, and the testbench
passes the workload, while the lockstep fails on the command address.

The lockstep proves equality only along the bench's runs and seeds, and only at
its sample points, so a glitch between two samples or an unknown value on both
sides is not seen. The activity check uses one seed of the workload run, and
its bounds are the gate list's, which lie far above some measured counts (592
against 5 for u_scrub.u_walk.u_walk_gate, 160 against 0 for u_wpath.u_done_gate),
so a gate that opens too often, but not in every idle cycle, can still pass. Four read-data gates of the buffer SRAMs (the A ports of
u_rbuf_lo, u_rbuf_hi, u_wbuf_lo and u_wbuf_hi) and the byte gates of the
register fields are not in the gate list and have no bound.

17.14 Formal comparison with release 2.1
----------------------------------------

Release 2.2's RTL (release 2.1's patched RTL with the power patch) is compared
with release 2.1's RTL module by module. Each task builds one module that the
power patch changes in both versions, flattens it, drives both copies with the
same inputs from a common all-zero state and asserts on every step that their
outputs and every register that both copies hold are equal. Resets are free
inputs, so every reset sequence, each reset alone included, is covered. The
proof is by k-induction at depth 8, which is four clock edges, and at depth 1
for the decoder codeword. A task runs in 12 to 130 s, and the whole check
(``make lp-formal``, three threads) takes about 130 s of wall time.

Clock gates keep the latch model of the kit cell (sg13g2_slgcp_1) in
multiclock mode, so a closed gate holds the registers behind it exactly as the
cell does, and clocks are free and asynchronous to each other. Submodules that
the patch leaves unchanged are cut, so their inputs are compared and their
outputs are shared.

SRAM macros are modelled at their read data. The output takes a free value
that both copies share on each read and holds it until the next read, as the
kit's model does. The macros' effects are compared instead of their pins: a
read and its address, and a write's bit mask, address and masked data. A write
with no mask bit set counts as no access, which is the form in which the patch
removes such writes.

Registers that the patch holds where release 2.1 loads on every cycle are not
compared. Their uses are compared through views qualified by the valid bit
that goes with them.

.. list-table:: Registers held by release 2.2 and their compared views
   :header-rows: 1
   :widths: 30 40 30

   * - Task
     - Held registers
     - Compared while
   * - rpath
     - e0_word, the codeword stage registers, the line report (lres_*)
     - e0_valid, e1_valid to e3_valid, lres_valid
   * - rpath
     - dside_data, and the R beat outputs (r_id, r_data, r_resp, r_last)
     - dside_wr, r_load
   * - return, rpath
     - read_stage1_last and _resp, read_stage2_last and _resp
     - read_stage1_valid, read_stage2_valid
   * - wpath
     - port_a_data_en, dside_addr_delayed
     - the macro write effects, and each delay stage's pending flag

The table gives the result of each task in the run on the released patch.

.. list-table:: Results of make lp-formal
   :header-rows: 1
   :widths: 30 40 30

   * - Task
     - Modules
     - Result
   * - bqueue, exec, wblines, log, walk
     - mctl_axi_bqueue, mctl_launch_exec, mctl_sched_wblines, mctl_scrub_log,
       mctl_scrub_walk
     - proved by induction
   * - launch, scrub, regs
     - mctl_launch, mctl_scrub, every mctl_regs_field in mctl_regs
     - proved by induction
   * - sched
     - mctl_sched (QUEUE_DEPTH 8)
     - proved by induction
   * - return, wpath
     - mctl_rpath_return, mctl_wpath
     - proved by induction
   * - sram1p16, sram1p48, sram2p16, sram2p32
     - the four SRAM wrappers
     - proved by induction
   * - codeword
     - mctl_rs_codeword, on one ungated clock
     - proved by induction
   * - rpath
     - mctl_rpath with the return unit and both codewords
     - bounded to depth 4, not closed

The rpath task does not close. Its induction did not finish in ten minutes,
and its base case stalls at step 5, where both decoders first take a word from
registers that are no longer shared. It is therefore run to depth 4 alone,
which covers at most two clk_core edges, and it is not counted as a proof.

Three broken patches must fail (``make lp-formal-fails``), and each does with
a counterexample:

- the age matrix gate enabled one cycle late (tests/cases/lp_enable_late.patch)
  fails the sched task in the age matrix,
- the single-port SRAMs' read-data gate opened after a write instead of a read
  (tests/cases/lp_formal_rdata_write.sed) fails the sram1p16 task,
- the write path's delay gate closed before a tag access reaches its last
  stage (tests/cases/lp_formal_delay_short.sed) fails the wpath task.

The check does not cover the following:

- Scan shift. The test enable of every gate is held at 0, because in shift the
  netlist's scan multiplexers take every flop and the RTL has none.
- The read path as a whole. The gating of e0_word, the decoder stages and the
  line report is checked only to two clk_core edges.
- The consumers of the qualified outputs. That mctl_scrub reads the line
  report only with lres_valid, mctl_wpath reads dside_data only with dside_wr
  and the R slice of mctl_axi loads the R beat only on r_load is read from the
  unchanged RTL, not proved. For the scheduler's use of the line report's entry
  a task of its own gives the proof: ``make lp-formal-entry`` proves
  mctl_sched of release 2.2, with lres_entry a free input whenever lres_valid
  is low, equal to release 2.1's by induction, and fails with the entry always
  free (``make lp-formal-entry-fails``).
- The environment of two tasks. The wpath task assumes that a decoder-side
  data write comes three edges after its own tag access with no core reset
  between, which the rpath task asserts only to its bound. The rpath task
  assumes that the scheduler sends no tag of the fourth kind and no tag while
  the tags are full, and that xing_rst_n is low whenever core_rst_n is, as
  mctl drives it.
- SRAM contents. A read returns any value, the same in both copies, which is
  sound while both copies make the same accesses, and those are compared.
- The queue depth. Tasks with QUEUE_DEPTH are run at the block's value of 8.
- The top. mctl is unchanged by the patch, and so is every cut submodule that
  has no task of its own. The make rule fails when the patch changes a file
  that no task covers.
- Timing. The gates' enable setup and the glitch-free behaviour of the latch
  are left to static timing and the clock-gating checks.

17.15 Caveats of the power figures
----------------------------------

Sign-off gives one power figure per macro and weights the Liberty energy per access by the duties
of the enable pins as if they were independent. The return buffer's MEN and WEN (or REN) switch
together, so the accesses are undercounted. Counted accesses times the Liberty energy give 3.84 mW
over the whole run and 11.26 mW over the window, against sign-off's 0.85 and 6.95 mW. The split of
each macro's figure by port and operation is an estimate, and so is the clock pin power of flops.
The window figures rest on the bench's workload, in which the DQ inputs toggle while the bus is
idle.

17.16 Measured power of release 2.2
-----------------------------------

Release 2.2's layout was measured by the same power check as release 2.1, over the whole run
(the level's sign-off run, run r33) and over the sustained-read window (``make lp-power-runs``),
which the bench gives as the same 120,034 to 151,704 ns. The generated document Power of
releases 2.1 and 2.2 holds every table of the breakdown for both releases. The main figures are
listed below.

.. list-table:: Power of releases 2.1 and 2.2 by kind (mW)
   :header-rows: 1

   * - Kind
     - 2.1, whole run
     - 2.2, whole run
     - 2.1, sustained reads
     - 2.2, sustained reads
   * - Total
     - 30.02
     - 19.16
     - 41.01
     - 33.10
   * - Clock network
     - 10.12
     - 6.36
     - 10.63
     - 8.01
   * - clk_core tree above the gates
     - 6.81
     - 2.92
     - 6.81
     - 2.92
   * - clk_core trees below the gates
     - 0.19
     - 0.72
     - 0.45
     - 2.00
   * - Clock pins of flops (estimate)
     - 13.94
     - 7.00
     - 14.48
     - 9.29
   * - Sequential, data side
     - 3.85
     - 3.71
     - 6.25
     - 6.17
   * - Combinational
     - 1.26
     - 1.24
     - 2.70
     - 2.67
   * - Macros
     - 0.85
     - 0.85
     - 6.95
     - 6.96

By unit, the largest changes are in the scheduler (2.85 to 1.17 mW over the whole run, 3.07 to
1.53 mW in the window), the scrubber (2.28 to 0.75 and 2.36 to 0.81 mW), the write path (1.25 to
0.37 and 1.32 to 0.41 mW), the AXI front end (2.08 to 1.33 and 3.02 to 2.31 mW) and the shared
clk_core branches at the top level (3.49 to 2.19 mW in both). The read path falls from 13.55 to
10.22 mW over the whole run but only from 22.90 to 22.18 mW in the window, where its decoder
stages and return unit are busy and its return buffer accesses (6.96 mW) are unchanged.

The gain of each lever, measured by the power check, is listed below. The gates and the tree are
the only levers with a measurable gain. The memory access change removes no access of the
workload, which writes no partial line, and the power recovery was not applied (section 17.11).

.. list-table:: Measured gain of each lever (mW)
   :header-rows: 1

   * - Lever
     - Run
     - Whole run
     - Clock network, whole run
     - Sustained reads
     - Clock network, sustained reads
   * - RTL power changes, on release 2.0's layout settings
     - r31
     - 30.02 to 20.05
     - 10.12 to 7.19
     - 41.01 to 33.97
     - 10.63 to 8.83
   * - Clock tree for power
     - r31, r33
     - 20.05 to 19.16
     - 7.19 to 6.36
     - 33.97 to 33.10
     - 8.83 to 8.01
   * - No write of an unchanged word
     - r33
     - none in the workload
     - none
     - none
     - none
   * - Power recovery by downsizing
     - r28
     - about 0.01, not applied
     - none
     - not measured
     - not measured

Against the limits, release 2.2 draws 19.16 mW with 6.36 mW of clock power over the whole run
(at most 26.0 and 8.0 mW), and 19.3% less power and 24.6% less clock power than release 2.1 in
the sustained-read window (the project's target is 10% and 15%; ``make lp-power-target``). The
sequential reads stay at 97% at 6.25 ns (at least 96%).
