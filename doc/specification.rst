Tamegan-ACQ specification
=========================

Tamegan-ACQ confirms a Galileo E5 AltBOC signal that E1 acquisition has already
found. Firmware gives it a code phase, a code rate and up to eight Doppler bins.
The engine captures up to 65,536 complex 2-bit samples at 62 Msps, then runs one
parallel code-phase search pass for each Doppler bin over a window of 512 lags
(84.5 chips at 6.06 samples per chip). Each pass reports the top lag, the top lag
outside one chip of it, the total power over the window and a detection flag
against the input power. The block is hardened flat on IHP SG13G2 at 85 MHz, one
per chip, with eight SRAM macros and about 31,000 standard cells. The ports and
registers are specified in the Tamegan-ACQ interface manual.

Operation
---------

Capture
~~~~~~~

Capture writes the snapshot into two 2048 x 64 SRAMs (SNAP0 and SNAP1), sixteen
4-bit samples to a word, so the snapshot holds up to 65,536 samples. Sample n is
in word w = floor(n / 16), nibble n mod 16, with words 0 to 2047 in SNAP0 and
2048 to 4095 in SNAP1. Four beats make a word, and each completed word is written
once. The last word of a capture is written even if it is incomplete
(Tamegan-ACQ interface manual, section Commands). No pass reads samples beyond
the capture length L. The input power is the sum of I squared plus Q squared over
the L captured samples. It is at most 18 x 65,536 and is held in 21 bits.

Pass
~~~~

A run is P passes (1 to 8). Pass p uses the carrier frequency word
F(p) = ``CARRIER_START`` + p ``CARRIER_STEP`` modulo 2^32 and runs S segments.
Segment k processes the 1,024 snapshot samples starting at sample 512k against
the 512 replica samples starting at replica sample 512k, so the segments of a
pass use samples 0 to 512(S + 1) - 1. For each segment:

1. Load. The sample block is read from the snapshot, wiped off by the carrier NCO
   and written into the work banks of butterfly unit 0, two points a cycle
   (points m and m + 512 together). In the same cycles the replica generator
   writes replica sample 512k + m to point m and zero to point m + 512 of
   butterfly unit 1.
2. Forward transforms. Both units run a 1,024-point radix-2
   decimation-in-frequency transform in lockstep, ten stages of 512 butterflies,
   in place. The results stay in bit-reversed order.
3. Product. For each point address a, the product unit reads X from unit 0, D
   from unit 1 and the accumulator word a, and writes back the accumulator plus X
   times the conjugate of D. The first segment of a pass writes without reading.

After the last segment the inverse transform runs on unit 0. The accumulator is
scaled to 12 bits, conjugated and loaded into unit 0 in natural bin order, and
unit 0 runs the same decimation-in-frequency transform with the inverse scaling
schedule. The transform of the conjugate is the conjugate of the inverse
transform, so the squared magnitude at each lag is that of the inverse transform,
and no second butterfly structure is needed. Lag t is then at point address
bitrev(t).

Lags 0 to 511 are read twice. The first read finds the top lag, its power and the
total power. The second read finds the second lag, the lag of highest power whose
distance from the top lag is more than 6 lags (one chip is 6.06 samples). Ties go
to the lower lag. The distance is the plain difference of lag numbers, not a
circular one. The detection flag is then computed, the results of the pass are
written and the next pass starts. After the last pass the best pass is the one
with the highest top power, the earliest on a tie.

Replica
~~~~~~~

The replica runs over the whole pass from ``CODE_START_CHIP`` and
``CODE_START_FRACTION``, and segment k uses replica samples 512k to 512k + 511.
The code NCO holds a chip c (0 to 10,229) and a 32-bit fraction f. Replica sample
0 uses the start values. From each sample to the next, f advances by
``CODE_RATE`` modulo 2^32, and the carry advances c, from 10,229 to 0. Once c has
wrapped from 10,229 to 0 in a pass, ``CODE_SIGNS`` bits 7:4 apply in place of
bits 3:0 for the rest of that pass.

The four chip bits b(i) of chip c are read from the code memory (Tamegan-ACQ
interface manual, section Code memory) and inverted where the applicable sign bit
of code i is 1. Code i then has the value e(i) = 1 - 2 b(i), for i in E5a-I,
E5a-Q, E5b-I, E5b-Q.
The sign bits let firmware match the secondary code and data signs of each
component in the snapshot. Without them, 4 of the 16 sign combinations cancel
the correlation peak at every lag, and 2 more invert one side band, which moves
the peak by one sample at 0.83 of its amplitude.

The sub-period index is q = (4 (c mod 2) + floor(12 f / 2^32)) mod 8, because the
15.345 MHz subcarrier period is two thirds of a chip and each period has eight
sub-periods. The AltBOC constant-envelope signal of the Galileo Open Service
Signal-In-Space Interface Control Document (section on the E5 AltBOC modulation)
is evaluated with the four code values and the subcarrier coefficients

- AS = (sqrt2 + 1, 1, -1, -sqrt2 - 1, -sqrt2 - 1, -1, 1, sqrt2 + 1) / 2,
- AP = (-sqrt2 + 1, 1, -1, sqrt2 - 1, sqrt2 - 1, -1, 1, -sqrt2 + 1) / 2,

where the quadrature subcarrier term uses index (q - 2) mod 8. All 128
combinations give a unit phasor at k x 45 degrees. The RTL therefore holds the
phase index k in a hand-written 128-entry table, which a model test compares with
the definition. The replica sample is (RC(k), RS(k)) with

- RC = (7, 5, 0, -5, -7, -5, 0, 5),
- RS = (0, 5, 7, 5, 0, -5, -7, -5).

Legal start
~~~~~~~~~~~

The conditions for a legal start, and the response to an illegal one, are given
in the Tamegan-ACQ interface manual, section Commands. They tie the segment count
to the length of the valid snapshot, which is 0 after a core reset, from the
arming of a capture until it ends, and after an aborted capture. A start cannot
run on a partly overwritten snapshot.

Number formats
--------------

The reference model (model/) and the RTL agree bit for bit at the wipe-off
output, the replica sample, each transform output, the product, the accumulator,
the inverse transform input and the lag power. These operators are used:

- rne(v, k) drops k bits from the integer v with round half to even (convergent
  rounding). For k = 0 it is v.
- sat(v, w) limits v to the w-bit two's complement range, -2^(w-1) to
  2^(w-1) - 1.
- bitrev(a) reverses the ten bits of a point address.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Format
   * - sample
     - I and Q of -3, -1, +1, +3
   * - wipe-off output
     - 7-bit two's complement I and Q
   * - replica sample
     - 4-bit two's complement I and Q
   * - transform point
     - 12-bit two's complement I and Q
   * - twiddle
     - 12-bit two's complement, 1.0 is 1024
   * - product
     - 23-bit I and Q after rounding
   * - accumulator
     - 24-bit two's complement I and Q, saturating
   * - lag power
     - 24-bit unsigned
   * - total power
     - 32-bit unsigned, saturating

Wipe-off
~~~~~~~~

The carrier phase of sample n is the upper four bits u of (n F) modulo 2^32. A
sample seen by two segments therefore gets the same phase. The wipe-off output is

- I' = I C(u) + Q S(u),
- Q' = Q C(u) - I S(u),

with C(u) = round(8 cos(2 pi u / 16)) and S(u) = round(8 sin(2 pi u / 16)):

- C = (8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7),
- S = (0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3).

The largest output is 36, within 7 bits.

Butterfly
~~~~~~~~~

Stage s (0 to 9) pairs point a, whose bit 9 - s is 0, with b = a + h for
h = 512 / 2^s. The twiddle index is t = (a mod h) 2^s, and the twiddle is
W(t) = (round(1024 cos(2 pi t / 1024)), -round(1024 sin(2 pi t / 1024))). With
scale bit g(s) of the schedule:

- a' = sat(rne(x(a) + x(b), g(s)), 12) for I and Q,
- d = x(a) - x(b), 13 bits,
- e = (d_I W_I - d_Q W_Q, d_I W_Q + d_Q W_I),
- b' = sat(rne(e, 10 + g(s)), 12) for I and Q.

The forward schedule halves at stages 2, 5 and 8. The inverse schedule halves at
all ten stages. All outputs saturate. In a halving stage a' cannot overflow, but
b' can. With d = 4095 + 4095j and W = exp(-j pi / 4), b' reaches 2895. A strong
signal fills the input of the inverse transform, so this case occurs in
operation.

Product and accumulator
~~~~~~~~~~~~~~~~~~~~~~~

For point address a, with X from unit 0 and D from unit 1:

- P = (X_I D_I + X_Q D_Q, X_Q D_I - X_I D_Q),
- p = rne(P, 2) for I and Q,
- acc(a) = sat(acc(a) + p, 24) for I and Q, or sat(p, 24) in the first segment.

Inverse transform input
~~~~~~~~~~~~~~~~~~~~~~~

With K = ``ACC_SHIFT``, accumulator word a is written to unit 0 point
bitrev(a) as

- I = sat(rne(acc_I(a), K), 12),
- Q = sat(rne(-acc_Q(a), K), 12).

Clipping status
~~~~~~~~~~~~~~~

``STATUS`` holds two sticky clipping bits (Tamegan-ACQ interface manual, section
STATUS). ``ACC_SATURATED`` is set when sat(., 24) changes the I or Q sum of an
accumulator write. ``INVERSE_CLIPPED`` is set when sat(., 12) changes a value at
the inverse transform input or an output of an inverse butterfly stage. Every
inverse stage halves, so only b' can clip there. A clip in the forward
transforms sets no bit. Both bits are held in the control bridge on the ungated
``clk``.

Lag search and detection
~~~~~~~~~~~~~~~~~~~~~~~~

With y the unit 0 point at address bitrev(t) after the inverse transform, the
power of lag t is y_I^2 + y_Q^2. The total power is the sum over lags 0 to 511,
saturating at 2^32 - 1. The detection statistic of the parallel code-phase search
is 2 N S_max / P_in (An open source Galileo E1 software receiver, Algorithm 1,
step 9), with N = 1024 points. In fixed point the flag is set when

   top power x 2^11 >= ``THRESHOLD`` x ``INPUT_POWER``,

compared as unsigned integers of full width. The input power covers the whole
capture. The noise at the top lag grows with S and the signal with S squared, and
``ACC_SHIFT`` scales both. Firmware must therefore choose ``THRESHOLD`` for each
setting of S, L and ``ACC_SHIFT``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Contents
   * - SNAP0, SNAP1
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 2048 x 64
     - snapshot, 16 samples a word, SNAP0 first
   * - CODE
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1024 x 64
     - four primary codes, 640 words used
   * - ACC
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1024 x 64
     - coherent accumulator, 24-bit I and Q
   * - WB0A, WB0B
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - unit 0 work banks, 12-bit I and Q
   * - WB1A, WB1B
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - unit 1 work banks

Point a of a butterfly unit is stored at word floor(a / 2) of bank A if the
parity of a (the exclusive OR of its ten bits) is even, and of bank B if it is
odd. The two points of a butterfly differ in one address bit and are therefore in
different banks in all stages, and a unit reads two points and writes two points
each cycle. Each bank reads on port B and writes on port A.

The two ports of a bank must not address the same word in one cycle, because the
macro has no collision handling. Within a stage each point is read once and
written once, and the bubble between stages separates the last write of a stage
from the first read of the next. The ACC is single-port, and the product pass
takes two SRAM cycles a bin. ``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST
ports are held off inside the wrappers.

Segment schedule
----------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - load, two points a cycle into each unit, with its pipeline
     - 512, at most 636
   * - ten forward stages, 512 butterflies plus a fixed 8-cycle bubble each
     - 5,200
   * - product pass, read and write of ACC for 1,024 bins
     - 2,048
   * - sequencing between phases
     - 16
   * - segment total
     - at most 7,900

The latency of a butterfly from the bank read address to the write-back is 8
cycles, which the bubble covers. It is made up of one cycle each for these steps:

- the address register at the bank pins,
- the macro read,
- the read register at the pins,
- the add and subtract,
- two multiply stages,
- rounding with scaling and saturation,
- the write register at the pins.

The unit is placed between its two banks, so that no bus needs a further
register.

The load may take longer than 512 cycles where the wipe-off waits for snapshot
words. The rest of the segment takes 7,264 cycles, and the load must therefore end
within 636 cycles of its start. A pass adds one inverse transform, with 1,030
cycles to load from ACC, 5,200 to transform and at most 1,100 for the two reads of
the lags. At the segment limit a 120-segment pass takes about 955,000 cycles
(11.2 ms).

``SEGMENT_CYCLES`` is the longest segment of the last pass. A segment is counted
from the start of its load to the start of the next load, and the last segment to
the start of the load of the inverse transform. Two butterfly units are built, and
no parameter selects one, because a single unit would take about 13,300 cycles a
segment.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 85 MHz, 11.764 ns
     - 25 MHz, 40 ns
     - 0.35 ns, 0.05 ns
   * - ``ctl_clk``
     - ``ctl_clk``
     - 40 MHz, 25 ns, asynchronous to ``clk``
     - 25 MHz, 40 ns
     - 0.35 ns, 0.05 ns

The modes are functional and shift. In shift mode ``scan_mode`` and ``scan_en``
are 1 and both clock ports carry the tester clock. Scan is inserted in the flow.
There are eight chains, each inside one clock domain, and no chain needs a lockup
latch. The chains are shared out in proportion to the flip-flop counts of the two
domains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Length
   * - 0 to 6
     - ``clk``
     - 4,100
     - 585 or 586
   * - 7
     - ``ctl_clk``
     - 655
     - 655

The longest chain must be at most 1.15 times the shortest. A pattern shifts in
655 cycles, the length of the ``ctl_clk`` chain. Each chain ends on a flip-flop
with a reset, so that ``scan_out`` is known once the block leaves reset. A chain
does not end on the first stage of a synchronizer, and the second stage follows
the first in the chain.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ctl_rst_n`` for ``ctl_clk``, asserted asynchronously and released through a
reset synchronizer. In ``scan_mode`` the flip-flops take the reset port directly.
What each reset does alone is specified in the Tamegan-ACQ interface manual,
section Resets.

Timing
~~~~~~

Setup and hold must be met in both modes at the slow corner (1.08 V, 125 C), and
hold also at the fast corner (1.32 V, -40 C), with 5% on-chip variation on cell
and net delays and the uncertainties of the clock table. The slew at register
clock pins must be at most 150 ps at the typical corner (1.20 V, 25 C).

The core period of 11.764 ns is set by the read of the 2048 x 64 snapshot macros.
Their data goes into a row of flip-flops under the macro pins, with no logic in
between. In the trial placement run (ideal clocks, slow corner) the read data of
SNAP1 arrived 9.49 ns after the clock edge, including the 5% derate. The register
row required it at 11.08 ns, which is the period less the 0.35 ns uncertainty and
the setup time, and 1.59 ns were left for the wire.

Each SRAM clock pin is connected at the output of its clock gate, ahead of the
flip-flop tree, so that the SRAM clock arrives before the clock of the flip-flops
at its pins. This gives the read paths more of the period. In release 2.1's
release run, at the slow corner with the constraints' derate and driving cell,
the SRAM clock pins are reached 1.13 to 1.82 ns after the clock pin and the
flip-flops 1.16 to 2.53 ns after it.

The port budgets count from the mean clock arrival at the port registers. Inputs
are driven by ``sg13g2_buf_4`` and outputs carry 20 fF. The time left inside the
block is the period less the budget and the 0.35 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Period
     - Budget outside the block
     - Left inside
   * - ``smp_data``, ``smp_valid``
     - functional, ``clk``
     - 11.764 ns
     - input 4.7 ns
     - 6.71 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - functional, ``ctl_clk``
     - 25 ns
     - input 12.5 ns
     - 12.15 ns
   * - ``reg_ack``, ``reg_rdata``, ``irq_done``
     - functional, ``ctl_clk``
     - 25 ns
     - output 12.5 ns
     - 12.15 ns
   * - ``scan_in``, ``scan_out``
     - shift, ``clk`` (chains 0 to 6) or ``ctl_clk`` (chain 7)
     - 40 ns
     - input and output 10 ns
     - 29.65 ns

In functional mode the scan ports carry nothing. They are bounded like a crossing
and timed only in shift mode.

Crossings
~~~~~~~~~

The control side sends core accesses over one four-phase request and acknowledge
handshake. The request, the acknowledge and each status bit cross through two-flop
synchronizers (sync_cell). The access (command, address, write data, code word and
the whole configuration) is held in registers without reset that are loaded only
in the cycle in which the request rises. The request rises only while the
synchronized acknowledge is low. The read data of the core is held in registers
without reset that the core loads in the cycle in which it raises the acknowledge.
A reset of either side therefore cannot change data that the other side is
taking.

Status bits cross each on its own, so two bits that change at one core edge can
reach ``STATUS`` one ``ctl_clk`` cycle apart. After a command the control side
waits one cycle more than the synchronized acknowledge (``PORT_DELAY``), so that
``STATUS`` shows every change that the command caused. The end of a capture or a
run is caused by no command, so the bridge orders its two changes instead. It
sets the result bit (``snapshot_valid``, ``done``) first and clears the busy level
that crosses (``capture_busy``, ``pass_busy``) four ``clk`` cycles (47 ns) later,
more than one ``ctl_clk`` period plus the crossing bound (36.8 ns). The core's own
busy judgement uses ``capturing`` and ``running``, which end with the result bit.
An abort clears both kinds at once.

Each side also synchronizes the reset input of the other side with a sync_cell
and uses the result as a synchronous clear of its handshake flip-flops. An
asynchronous clear is not used, to avoid releasing registers that running logic
samples in the middle of a setup window. The core drops its acknowledge
while it sees the control side in reset, and the control side raises no new
request until the core reports that it has seen the control reset end. A core
reset seen by the control side while a request is pending ends that request as a
lost access.

Each crossing is bounded by set_max_delay of one core period with
-ignore_clock_latency and has a false path on hold. The two clocks are not
declared as clock groups.

Floorplan
---------

Outline
~~~~~~~

The block is a rectangle 1.5 times as wide as it is high. The core is sized for a
starting utilization of 52%, which is the standard-cell area of the synthesized
netlist (without the buffers of the technology mapper) plus the macro area, over
the core area. The core is placed at least 20 um inside the die edge, on the
0.48 um site grid in x and the 3.78 um row grid in y, which gives margins of
20.16 um and 22.68 um. The margin holds the supply ring on TopMetal1 and
TopMetal2.

The outline was derived from the netlist of the trial placement run:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area
     - 528,087 um2
   * - macro area, eight SRAMs
     - 2,113,760 um2
   * - core area for 52%
     - 2,641,847 / 0.52 = 5,080,475 um2
   * - core, on the site and row grids
     - 2774.40 x 1829.52 um (5,075,820 um2)
   * - starting utilization
     - 52.05%
   * - die, core plus margins
     - 2814.72 x 1874.88 um (5.277 mm2), aspect 1.501

The macros take 41.6% of the core area and the standard cells 10.4%. The outline
is the same for the frozen RTL. From release 2.0 on, the flow takes the die size
from its settings instead of deriving it from the netlist, so that the chip sees
the same block. The sources with ECO 1's function would otherwise give a die
0.48 um wider (synthesized cells 528,444 um2) and move CODE and the control pins
with it. Their starting utilization in that outline is 52.05%, counted as above,
and the spare cells (8,524 um2) are reported apart from it. Its limits are a die area of at most
5,278,000 um2 and an aspect (width over height) of 1.45 to 1.55.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The signal pins of each SRAM are on its lower edge in Metal2. The macros are
placed in three rows, oriented so that the pin edges face one of two horizontal
channels of standard cells:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Pins face
   * - north
     - SNAP0, SNAP1, CODE
     - R0
     - north channel
   * - middle
     - WB0A, ACC, WB1A
     - R0
     - south channel
   * - south
     - WB0B, WB1B
     - MX
     - south channel

The south channel takes 60% of the height that the three rows leave, because it
holds both butterfly units, each between its two work banks (WB0A over WB0B, WB1A
over WB1B), and the product unit, the peak tracker and the sequencer. In the
trial placement run the north channel was 257 um high and the south channel
389 um.

Macros have a 40 um halo, and the gap between two macros in a row is at least
80 um. The floorplan script computes each position from the core box and the
macro sizes that it reads from the LEF, and snaps it to the site and row grids
toward the inside of the core.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - west
     - ``smp_data``, ``smp_valid``
     - 17
     - Metal3
     - the north channel, between SNAP0 and WB0A
   * - north
     - clocks, resets, ``reg_*``, ``irq_done``
     - 82
     - Metal2
     - the gap between SNAP1 and CODE
   * - south
     - ``scan_*``
     - 18
     - Metal2
     - under ACC

The pins of an edge are spread evenly over their span.

Power grid
~~~~~~~~~~

The standard cells are fed by Metal1 rails strapped to TopMetal1 and TopMetal2
stripes. The SRAM supply pins run on Metal4 and are crossed by Metal5 straps that
join TopMetal1, so Metal5 is shared between these straps and signals. Signals are
routed on Metal1 to Metal5. The block is fed at its TopMetal2 pins.

The static IR drop must be at most 3% of the supply on each rail. The limit
covers the chip grid and the block together, because their drops add. The block
is given 0.5% (6 mV at 1.20 V), measured with ideal supplies at its TopMetal2
pins, and the chip grid the other 2.5% up to those pins. The block's share leaves
room for a chip grid that joins only part of the straps.

Spare cells
~~~~~~~~~~~

Groups of spare cells are inserted in the floorplan, after the power grid and
before global placement, so that a later metal-only change finds gates near any
logic. Every input of a spare is tied low through a tie cell of its own group
and every output is left open, so the spares draw leakage only. The spares and
their tie nets are placed FIXED and marked dont_touch in the floorplan database,
so global placement, repair, detailed placement, the clock tree and routed repair
leave them where they are. A change that uses a spare must first clear
dont_touch on that spare and on the nets that it reconnects.

Each group holds these cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
     - Cells of ECO 1 that it serves
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 2
     - 1 each
     - 6 inverters, and the tie high (a spare inverter puts out 1)
   * - ``sg13g2_nand2_2``
     - 1
     - 2
     - 2 two-input NAND gates, and with another spare the 3 three-input and
       the 1 four-input NAND gates
   * - ``sg13g2_nor2_2``
     - 1
     - 2
     - 2 two-input NOR gates
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
     - 1 AND-OR-invert gate, and with an inverter the 2 AND-OR gates
   * - ``sg13g2_o21ai_1``
     - 1
     - 3
     - 3 OR-AND-invert gates
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - a 2:1 select, or a two-input AND with A0 left on the tie net
   * - ``sg13g2_buf_4``
     - 1
     - 1
     - a buffer for a long new net
   * - ``sg13g2_tielo``
     - 2
     - 
     - the tie-offs, 8 inputs each

The mix follows the 23 gates that ECO 1 added (besides its 7 flip-flops), of
which inverters and NAND gates were the most common, 6 each. Because every
input is tied low, an AND-OR-invert gate whose B1 stays on the tie net and an
OR-AND-invert gate whose A2 stays on it act as two-input NAND gates, so a group
offers up to three of them. The 16 inputs of a group need two tie cells at the
kit's fanout limit of 8. A group is 14.88 um wide and two rows high.

The sign-off command's structure check finds nothing in the spares (the open
outputs are left out of the netlist, and no tied input makes a constant output
of the block), so its configuration has no allow entry for them.

The groups hold no flip-flops, so a metal-only change of release 2.0 or 2.1
cannot add a register. A spare flip-flop with its clock tied would be an
unclocked register, which the scan stage and the timing checks refuse. Scan
flip-flops with a tied D, on a gated tree and on a chain, passed scan stitching
and the sign-off command's constrained, equivalence, structure and clocks checks
in a trial (run record Spare flip-flop trial), which ended after release 2.0's
flow was fixed, so a later base can hold them.

Groups are named ``spare_gNNN``, numbered from the south-west corner row by row
to the east and north. A cell is named ``spare_GROUP_TYPE_INDEX``, where TYPE is
the cell name without the library prefix and drive strength and INDEX counts
the cells of that type in the group from 0 (``spare_g012_inv_1`` is the
``sg13g2_inv_4`` of group 12). The tie nets are ``spare_GROUP_low_INDEX``.

Grid
^^^^

The core is divided into a grid of cells no larger than 210 um on a side. Each
grid cell that contains rows with room for a group gets one group, placed on the
row and site grids at the spot nearest the centre of the grid cell:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 2774.40 x 1829.52 um
   * - grid, at most 210 um
     - 14 x 9 cells of 198.17 x 203.28 um
   * - half the diagonal of a grid cell
     - 141.9 um
   * - grid cells with a group
     - 81 of 126
   * - spare cells
     - 81 x 10 = 810 (648 gates and 162 tie cells)
   * - spare area
     - 8,524 um2, 1.6% of the synthesized standard-cell area
   * - share of the logic
     - 2.4% of the 33,486 cells of the synthesized netlist without the
       mapper's buffers (1.9% of all 43,517)

A grid cell that lies wholly over macros and their halos gets no group, and in
a cell that they partly cover the group moves onto the rows. The groups cover
the gap between SNAP1 and CODE under the clock pins (six groups), the area
under CODE, the strip between WB0B and WB1B and the strip east of WB1A and
WB1B. Starting utilization counts the synthesized cells and the macros only,
so the spares do not change the outline.

Every placed logic cell must lie within 150 um of the centre of a group, in a
straight line. A group at the centre of its grid cell is at most 141.9 um from
any point of that cell, and the remaining 8 um allows for the move onto the row
and site grids. A group 150 um away is at most 212 um away along the routing
directions, so a change that takes a signal to a spare and back adds at most
about 425 um of wire, 73 fF at the platform's 0.173 fF/um. A size-1 gate of the
kit drives that with a transition of about 0.49 ns at the slow corner
(``sg13g2_nand2_1``), a quarter of its 0.3 pF limit, and a size-2 spare drives
it back with about 0.25 ns. In release 2.1's release run the farthest of the
44,342 placed logic cells is 140.9 um from its nearest group (run record of
release 2.1).

Spare list
^^^^^^^^^^

The hand-off includes ``tamegan_acq_spares.txt`` beside the LEF, one line per
spare cell, sorted by name: instance name, cell, x and y of the lower-left
corner in um, and orientation.

.. code-block:: text

   spare_g000_a21oi_0 sg13g2_a21oi_1 756.480 120.960 R0

The spare check reads the final database and this list. It fails unless every
group holds the cells above under their names, every input of a spare is on a
tie net of its own group with at most 8 loads, no spare output has a load,
every spare is fixed and dont_touch, on VDD and VSS, on a row site outside the
halos and clear of other cells, on no scan or clock net and on no chain of the
scan listing, every placed logic cell is within 150 um of a group, and the list
gives every spare with its cell and position.

Idle power
----------

Idle means clocks running at the block root, no pass and capture off. Standard
cell idle power must be at most 15% of full load, which is the average
standard-cell power over whole back-to-back passes (all segments and the inverse
transform). The ratio is measured on the final netlist with extracted
parasitics, from the activity of the workload run in a full-load window and an
idle window.

Each datapath unit (capture, wipe-off, replica generator, both butterfly units,
product unit, peak tracker) and each SRAM gets its clock through a clock_gate
near the root, so that the whole tree behind the gate stops when idle. The gates
of the pass units and their memories are open for a whole run of passes, and
those of the capture and the snapshot for a whole capture. Gating units inside a
pass would lower full-load power, and with it raise the idle ratio, and would add
enables to the timing-critical pass control. A code write or a memory window read
opens the gates that it needs for its cycles.

Two more gates serve registers that change only at an access or at the end of a
pass. On ``ctl_clk`` the register file and the held access are gated, opened by
their write decode. On ``clk`` the configuration copy of the core, the result
table and the core read data are gated. This makes 16 gates on ``clk`` and one
on ``ctl_clk``. The enable of a gate comes from the clock domain of the gate.

These registers are not gated:

- the sequencer and core control state on ``clk``,
- the synchronizers and reset synchronizers on ``clk``,
- the handshake, read data, status synchronizers and interrupt flip-flops of the
  register port on ``ctl_clk``.

Ungated flip-flops
~~~~~~~~~~~~~~~~~~

The synthesized netlist of the current sources has 244 flip-flops that no clock
gate drives, 174 on ``clk`` and 70 on ``ctl_clk``. The tables give each register
by its RTL name, with its flip-flop count in the netlist and the event that needs
its edge while a gate is shut. A gate takes its enable in the cycle before the
edge, so a register that changes at the edge on which an enable first rises gets
no edge behind that gate. Every gate also opens in shift mode, and every
register in the tables has an asynchronous reset, so neither mode nor reset
needs an ungated edge.

The gates are named by instance. ``u_record_gate`` clocks the configuration copy,
the result table and the core read data of the bridge (enable
``record_clock_on``). ``u_capture_gate``, ``u_snap0_gate`` and ``u_snap1_gate``
share ``snapshot_on``, ``u_wipeoff_gate`` and ``u_peak_gate`` take
``pass_active``, ``u_replica_gate`` and ``u_code_gate`` share ``replica_on``, the
three gates of each butterfly unit share ``unit0_on`` or ``unit1_on``, and
``u_product_gate`` and ``u_acc_gate`` share ``product_on``. ``u_file_gate`` is
the only gate on ``ctl_clk``.

Four registers have other names or widths in the netlist. Synthesis encodes
``u_bridge.state`` in five flip-flops and ``u_regs.state`` in six (one-hot).
``u_bridge.access_gate[0]`` is merged into ``access_gate[1]``, because a command
sets both. ``u_sequencer.pass_index`` is named ``result_pass`` after the output
that it drives. ``u_sequencer.run_busy`` drives nothing at the top and is
removed.

.. list-table:: ``clk``, control bridge (73)
   :header-rows: 1
   :widths: 30 6 8 56

   * - Register
     - Bits
     - Clock
     - Edge needed while the gate is shut
   * - ``u_bridge.u_req_sync``
     - 2
     - ``clk``
     - Synchronizes the access request. An access arrives while every gate is
       shut, and no gate opens until the request has passed this synchronizer.
   * - ``u_bridge.u_ctl_alive_sync``
     - 2
     - ``clk``
     - Synchronizes the control reset. A control reset while idle must drop
       ``core_ack`` and ``core_ready`` with every gate shut, and ``core_ready``
       must rise again after it before the control side sends a request.
   * - ``u_bridge.state``
     - 5
     - ``clk``
     - Leaves ``CORE_IDLE`` on the synchronized request with every gate shut and
       returns to it from ``CORE_FINISH`` with ``u_record_gate`` shut. Its states
       ``CORE_EXECUTE`` and ``CORE_WINDOW`` are terms of ``record_clock_on``.
   * - ``u_bridge.timer``
     - 3
     - ``clk``
     - Loaded as an access is taken, with every gate shut. It counts the cycles
       that an opened gate gets before the access executes and after it, in
       ``CORE_FINISH``, where ``u_record_gate`` is shut after a ``STATUS`` write or
       a result read.
   * - ``u_bridge.access_live``
     - 1
     - ``clk``
     - Set as an access is taken and cleared by a control reset at any time, both
       with every gate shut.
   * - ``u_bridge.access_rejected``, ``u_bridge.access_command``,
       ``u_bridge.access_status``, ``u_bridge.access_code``,
       ``u_bridge.access_window``, ``u_bridge.access_arm_legal``,
       ``u_bridge.access_start_legal``
     - 7
     - ``clk``
     - Loaded as an access is taken, before any gate is open. They select the
       gates that the access opens and its outcome.
   * - ``u_bridge.access_gate``
     - 6
     - ``clk``
     - The enables that an access adds to the gates of the units that it uses.
       They are loaded with every gate shut, and an enable cannot be clocked by
       its own gate.
   * - ``u_bridge.core_ack``
     - 1
     - ``clk``
     - Rises when a ``STATUS`` write (W1C) or a core register read executes, and
       falls in ``CORE_FINISH`` as the request falls, where ``u_record_gate`` is
       shut unless the access is a command or a pass runs. A control reset also
       clears it.
   * - ``u_bridge.core_ready``
     - 1
     - ``clk``
     - Falls once an access is taken, rises when the bridge returns to
       ``CORE_IDLE`` and follows a control reset, each with every gate shut.
   * - ``u_bridge.code_write``
     - 1
     - ``clk``
     - The write pulse of a code word clears in ``CORE_FINISH`` with
       ``u_record_gate`` shut. It needs no edge while ``u_code_gate`` is shut
       (list below).
   * - ``u_bridge.win_addr``
     - 12
     - ``clk``
     - The window address serves five units whose gates open one at a time, so
       it changes while the gates of the other four are shut. It needs no edge
       while ``u_record_gate`` is shut (list below).
   * - ``u_bridge.win_snap_req``, ``u_bridge.win_code_req``,
       ``u_bridge.win_acc_req``, ``u_bridge.win_unit0_req``,
       ``u_bridge.win_unit1_req``
     - 5
     - ``clk``
     - None. Each window request needs no edge while the gate of its unit or
       ``u_record_gate`` is shut (list below).
   * - ``u_bridge.capturing``, ``u_bridge.snapshot_valid``
     - 2
     - ``clk``
     - Changed by ``capture_done`` at the end of a capture, when no pass runs and
       ``u_record_gate`` is shut. They need no edge while ``u_capture_gate`` is
       shut (list below).
   * - ``u_bridge.capture_end``, ``u_bridge.capture_busy``
     - 4
     - ``clk``
     - Count the four cycles after the end of a capture and then clear the busy
       level that ``STATUS`` shows, with ``u_record_gate`` shut. They need no
       edge while ``u_capture_gate`` is shut (list below).
   * - ``u_bridge.capture_tail``
     - 3
     - ``clk``
     - Counts after a capture with ``u_record_gate`` shut. It is a term of
       ``snapshot_on`` and needs no edge while ``u_capture_gate`` is shut (list
       below).
   * - ``u_bridge.capture_arm``, ``u_bridge.capture_abort``
     - 2
     - ``clk``
     - Pulses of an arm or abort command, which executes while no pass runs and
       the pass gates are shut. They need no edge while ``u_capture_gate`` or
       ``u_record_gate`` is shut (list below).
   * - ``u_bridge.run_start``, ``u_bridge.running``, ``u_bridge.pass_busy``
     - 3
     - ``clk``
     - Set by a legal start at the edge before the sequencer raises
       ``pass_active``, with ``u_wipeoff_gate`` and ``u_peak_gate`` shut. They need
       no edge while ``u_record_gate`` is shut (list below).
   * - ``u_bridge.run_abort``
     - 1
     - ``clk``
     - None. The abort pulse is set and cleared while a pass runs, and it needs
       no edge while ``u_record_gate`` is shut (list below).
   * - ``u_bridge.record_tail``
     - 3
     - ``clk``
     - Counts the four cycles after ``running`` falls, the last of them after
       ``pass_active`` has fallen. It is a term of ``record_clock_on`` and needs no
       edge while ``u_record_gate`` is shut (list below).
   * - ``u_bridge.pass_end``
     - 3
     - ``clk``
     - None. It counts the four cycles after the end of a run, while
       ``record_tail`` counts, and needs no edge while ``u_record_gate`` is shut
       (list below).
   * - ``u_bridge.done``, ``u_bridge.err_illegal``, ``u_bridge.err_busy``
     - 3
     - ``clk``
     - Set by an illegal start or a rejected access and cleared by a W1C write to
       ``STATUS`` while idle, with every pass gate shut. They need no edge while
       ``u_record_gate`` is shut (list below).
   * - ``u_bridge.codes_valid``
     - 1
     - ``clk``
     - Set by the write of code word 639 while idle, with every pass gate shut. It
       needs no edge while ``u_code_gate`` or ``u_record_gate`` is shut (list
       below).
   * - ``u_bridge.acc_saturated``
     - 1
     - ``clk``
     - Cleared by a W1C write while idle, with ``u_product_gate`` shut, and by a
       legal start at the edge that sets ``run_start``, two edges before
       ``u_product_gate`` gives its first edge. It needs no edge while
       ``u_record_gate`` is shut (list below).
   * - ``u_bridge.inverse_clipped``
     - 1
     - ``clk``
     - Cleared in the same two cases, with ``u_unit0_gate`` and ``u_product_gate``
       shut. It needs no edge while ``u_record_gate`` is shut (list below).

.. list-table:: ``clk``, sequencer and core reset (101)
   :header-rows: 1
   :widths: 30 6 8 56

   * - Register
     - Bits
     - Clock
     - Edge needed while the gate is shut
   * - ``u_sequencer.state``
     - 4
     - ``clk``
     - Leaves ``IDLE`` on ``run_start`` at the edge that raises ``pass_active``,
       while every pass gate is still shut.
   * - ``u_sequencer.pass_active``
     - 1
     - ``clk``
     - The enable of ``u_wipeoff_gate`` and ``u_peak_gate`` and a term of every
       other pass gate's enable. It rises with those gates shut.
   * - ``u_sequencer.settle_count``, ``u_sequencer.pass_index``
     - 5
     - ``clk``
     - Loaded at the edge that takes ``run_start``, with every pass gate shut.
   * - ``u_sequencer.pass_carrier``
     - 32
     - ``clk``
     - Loaded with ``CARRIER_START`` at the edge that takes ``run_start``, with
       ``u_wipeoff_gate`` shut.
   * - ``u_sequencer.segment_count``
     - 16
     - ``clk``
     - After an abort inside a segment it counts on to 65,535 while idle, with
       every pass gate shut. No port sees these counts, because ``pass_start``
       and ``load_start`` restart it, but a move under a gate would change its
       states.
   * - ``u_sequencer.cooldown``
     - 3
     - ``clk``
     - None. It counts while ``pass_active`` is high (list below).
   * - ``u_sequencer.first_seen``, ``u_sequencer.second_seen``,
       ``u_sequencer.load_segment``, ``u_sequencer.product_first``,
       ``u_sequencer.transform_inverse``
     - 11
     - ``clk``
     - None. They change only inside a run (list below).
   * - ``u_sequencer.pass_start``, ``u_sequencer.load_start``,
       ``u_sequencer.unit0_transform_start``, ``u_sequencer.unit1_transform_start``,
       ``u_sequencer.product_start``, ``u_sequencer.drain_start``,
       ``u_sequencer.search_start``, ``u_sequencer.result_valid``,
       ``u_sequencer.run_done``, ``u_sequencer.unit_abort``
     - 10
     - ``clk``
     - None. Each pulse rises inside a run and clears before ``pass_active``
       falls (list below).
   * - ``u_sequencer.segment_open``, ``u_sequencer.segment_cycles``
     - 17
     - ``clk``
     - None. They are set and cleared at ``load_start``, ``drain_start`` and
       ``pass_start`` (list below).
   * - ``u_core_reset``
     - 2
     - ``clk``
     - Releases the core reset. Every gate enable is low while the core is in
       reset, so the release must run on the ungated clock.

.. list-table:: ``ctl_clk``, register port and control reset (70)
   :header-rows: 1
   :widths: 30 6 8 56

   * - Register
     - Bits
     - Clock
     - Edge needed while the gate is shut
   * - ``u_regs.state``
     - 6
     - ``ctl_clk``
     - Takes every request with ``u_file_gate`` shut, and decides when the gate
       opens (in ``PORT_ACCESS`` for a write or a core access, and in
       ``PORT_DELAY`` for a window read or an accepted code write).
   * - ``u_regs.port_core``, ``u_regs.port_write``
     - 2
     - ``ctl_clk``
     - Loaded in ``PORT_IDLE`` as a request is taken, with ``u_file_gate`` shut.
   * - ``u_regs.reg_ack``
     - 1
     - ``ctl_clk``
     - Rises for a local register read in ``PORT_ACCESS``, where ``u_file_gate``
       stays shut, and falls in ``PORT_HOLD`` after every access, also with the
       gate shut.
   * - ``u_regs.reg_rdata``
     - 32
     - ``ctl_clk``
     - Loaded by a local read in ``PORT_ACCESS`` and by a core read other than
       the window in ``PORT_DELAY``, and cleared in ``PORT_HOLD``, each with
       ``u_file_gate`` shut.
   * - ``u_regs.core_req``
     - 1
     - ``ctl_clk``
     - Falls in ``PORT_WAIT`` on the synchronized acknowledge or a core reset,
       with ``u_file_gate`` shut.
   * - ``u_regs.access_lost``
     - 1
     - ``ctl_clk``
     - Set in ``PORT_LOST`` and cleared by a ``STATUS`` write in ``PORT_DELAY``,
       both with ``u_file_gate`` shut.
   * - ``u_regs.irq_done``
     - 1
     - ``ctl_clk``
     - Follows the synchronized ``DONE`` in every cycle, so the interrupt rises
       and falls while no access runs.
   * - ``u_regs.u_ack_sync``, ``u_regs.u_ready_sync``,
       ``u_regs.u_core_alive_sync``
     - 6
     - ``ctl_clk``
     - Synchronize the core's acknowledge, its ready level and the core reset,
       which decide in ``PORT_ACCESS``, ``PORT_WAIT`` and ``PORT_LOST`` whether a
       request may rise or has ended, while ``u_file_gate`` is shut.
   * - ``u_regs.u_capture_busy_sync``, ``u_regs.u_pass_busy_sync``,
       ``u_regs.u_done_sync``, ``u_regs.u_err_illegal_sync``,
       ``u_regs.u_err_busy_sync``, ``u_regs.u_snapshot_valid_sync``,
       ``u_regs.u_codes_valid_sync``, ``u_regs.u_acc_saturated_sync``,
       ``u_regs.u_inverse_clipped_sync``
     - 18
     - ``ctl_clk``
     - Carry the core's status levels to ``STATUS`` and ``irq_done``. The levels
       change while no access runs (``DONE`` at the end of a run), and a
       ``STATUS`` read is a local read that never opens ``u_file_gate``.
   * - ``u_ctl_reset``
     - 2
     - ``ctl_clk``
     - Releases the control reset, while ``file_clock_on`` is low.

No register of ``ctl_clk`` can move under ``u_file_gate``, because each of the
70 changes at an edge at which that gate is shut.

The registers below need no edge while the named gate is shut, and can move
under it. The case is shown for each. A move changes which paths run between the
ungated and the gated trees, so they are timed again after it.

- Under ``u_wipeoff_gate`` or ``u_peak_gate`` (41 bits): ``cooldown``,
  ``first_seen``, ``second_seen``, ``load_segment``, ``product_first``,
  ``transform_inverse``, ``segment_open``, ``segment_cycles`` and the ten pulses
  of the sequencer. ``pass_active`` rises at the edge that takes ``run_start``, at
  which none of them changes (``cooldown`` is written 0, and it is 0 already or
  counting with ``pass_active`` still high), and it falls
  when ``cooldown`` runs out, four cycles after the sequencer returns to
  ``IDLE`` at the end of a run or on an abort. Every other change of these
  registers falls between those edges, because ``state`` is not ``IDLE`` or
  ``cooldown`` is counting.
- Under ``u_record_gate`` (35 bits): ``win_addr`` and the five window requests,
  ``run_start``, ``run_abort``, ``capture_arm``, ``capture_abort``,
  ``running``, ``pass_busy``, ``pass_end``, ``record_tail``, ``done``,
  ``err_illegal``, ``err_busy``, ``codes_valid``, ``acc_saturated`` and
  ``inverse_clipped``. Each changes only at an edge after a cycle in
  ``CORE_EXECUTE`` or ``CORE_WINDOW`` (both terms of ``record_clock_on``), in
  ``CORE_FINISH`` of a command (while ``access_gate[1]`` is held), while
  ``running`` is high, or while ``record_tail`` counts the four cycles after
  ``running`` falls. The clipping bits, ``pass_end`` and the fall of
  ``pass_busy`` at the end of a run need the last case. After an abort the units stop their clipping reports
  at the second edge after the abort executes, two edges before ``record_tail``
  runs out.
- Under ``u_capture_gate`` (9 bits): ``capturing``, ``snapshot_valid``,
  ``capture_tail``, ``capture_end`` and ``capture_busy``. They change when an arm
  or abort command executes (while ``access_gate[1]`` is held), on
  ``capture_done`` while ``capturing`` or ``capture_tail`` is set, and as
  ``capture_tail`` and ``capture_end`` count down together, ``capture_tail``
  being itself a term of ``snapshot_on``. ``capture_arm`` and ``capture_abort`` can move there by
  the command case.
- Under ``u_code_gate`` or ``u_replica_gate`` (1 bit besides the above):
  ``code_write``. ``access_gate[3]`` is set from the edge that takes a code write
  until ``timer`` runs out in ``CORE_FINISH``, which covers the edge that sets
  the pulse and the edge that clears it. ``win_code_req`` and ``codes_valid`` can
  move there by the same case, and ``win_snap_req``, ``win_acc_req``,
  ``win_unit0_req`` and ``win_unit1_req`` under the gate of their own unit with
  ``access_gate`` bits 2, 4, 5 and 6.

These are 86 of the 244 flip-flops. The other 158 (88 on ``clk`` and the 70 on
``ctl_clk``) stay on the ungated clocks.

None of the 86 is moved. A move is an RTL change, which needs its
own verification, and the clock network below is built for the idle goal
without it.

Clock network
~~~~~~~~~~~~~

Each clock has one always-on spine from its port to regional taps, built of
``sg13g2_buf_8`` with a repeater at least every 400 um. A tap lies at the middle
of the ungated flip-flops of its region:

.. list-table::
   :header-rows: 1

   * - Clock
     - Tap
     - Ungated flip-flops
     - Clock gates at the tap
   * - ``clk``
     - bridge, under the clock pins
     - ``u_bridge``, ``u_core_reset``
     - those whose loads lie nearer this tap (capture, replica, record, SNAP0,
       SNAP1, CODE in release 2.1)
   * - ``clk``
     - sequencer, above ACC and WB1A
     - ``u_sequencer``
     - the others (wipe-off, both butterfly units and their banks, product, ACC,
       peak in release 2.1)
   * - ``ctl_clk``
     - register port
     - ``u_regs``, ``u_ctl_reset``
     - ``u_file_gate``

A tap buffer drives at most eight loads, the gates of its region and one local
buffer ahead of the region's ungated flip-flops, so a gated and an ungated
flip-flop near one tap are each one cell and a tree below the tap. No branch is
delayed to match another and no tree has a root chain of ``sg13g2_buf_16``. The
tree builder builds only the trees below the gates, and leaves the spines and
taps as they are. The gates are held at their taps while it runs. Each gate
then drives one trunk, to the root of its tree or to a single-port SRAM's clock
pin, with a repeater beside the gate and one every 400 um. The trunks are gated,
so they toggle only while their unit runs.

The local trees of the ungated flip-flops are built by position, not by the tree
builder, whose H-trees of up to four levels over these scattered flip-flops drew
0.917 mW idle in release 2.0's first release run. The flip-flops of a local net
are cut along the longer side of their box, each side taking a share in
proportion to the parts of at most eight flip-flops that it needs, until every
part holds at most eight and its box spans at most 200 um of half-perimeter.
Each part gets an ``sg13g2_buf_4`` at its middle, and the parts' buffers are
grouped the same way under ``sg13g2_buf_8`` until the local buffer, an
``sg13g2_buf_8``, drives at most eight. The span bound keeps the leaves' clock
slew under the gated trees' worst (run record Local trees by position).

The register port of ``ctl_clk`` has port registers behind ``u_file_gate`` and on
the local tree, and the clocks check holds port registers to 3% of the 25 ns
period (0.75 ns) of their mean. Its local buffer therefore has a second stage
ahead of it, to match the gate and its trunk repeater. In release 2.1's
release run the ungated ``ctl_clk`` flip-flops arrive at 0.997 to 1.040 ns and
the 585 behind the gate at 1.324 to 1.498 ns at the slow corner, and the clocks
check reads 0.401 ns, inside that bound. The far units of ``clk`` (unit 0 and its
banks) are reached later than the ungated flip-flops. That insertion is
reported, not forced down, and the paths between the ungated and the gated
trees are repaired at their data ends (hold buffers at the capture pin).

The release's idle goal was set from an estimate by group made before the
first run of the new tree. It uses release 1.2's groups (run record Idle power
by group, release 1.2), the taps of the placement on which the tree was first
run (run record First runs of the release 2.0 clock tree) and 0.2 fF/um of clock
wire at 1.20 V:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, idle (mW)
     - Release 2.0 estimate, idle (mW)
   * - root chains of ``clk`` and ``ctl_clk``
     - 0.306 + 0.058
     - 0, none built
   * - ``clk`` spine and taps, about 7 buffers and 1,640 um
     - none
     - 0.10
   * - ``ctl_clk`` spine and tap, 3 buffers and 610 um
     - none
     - 0.02
   * - ``clk`` ungated register trees
     - 0.939
     - 0.33, about 29 buffers for 167 flip-flops
   * - ``clk`` delay buffers and other buffers ahead of the gates
     - 0.256 + 0.219
     - 0, the gates sit on the tap nets
   * - ``ctl_clk`` ungated tree and branch to the gate
     - 0.196 + 0.013
     - 0.07, about 12 buffers
   * - clock gates
     - 0.021
     - 0.021
   * - clock pins of the 236 ungated flip-flops
     - 0.745
     - 0.745
   * - other cells and leakage
     - 0.009
     - 0.01
   * - total
     - 2.762
     - 1.30

At full load the chains, the delay buffers and the smaller always-on trees save
about 1.46 mW, and the longer gated trunks add about 0.8 mW at the gates' duty,
so the estimate is about 33.6 mW against release 1.2's 34.22 mW. The release's
goals are idle standard-cell power of at most 1.4 mW (the estimate and 0.1 mW
for the uncertainty of the ungated trees, below the plan's 1.6 mW) and
full-load standard-cell power of at most 34.22 mW, both at the typical corner in
the windows of the idle power check.

The first tree, with the tree builder's H-trees under the ungated flip-flops,
read 1.800 mW idle in release 2.0's first release run, its ungated register
trees drawing 0.917 mW against the estimate's 0.40 mW. With the local trees by
position, release 2.0's release run read 1.341 mW idle and 33.050 mW at full
load, and release 2.1's, with the eight flip-flops of the ``STATUS`` ordering,
reads 1.355 mW and 33.210 mW (run record of release 2.1): the ungated register
trees of 52 cells draw 0.442 mW, the spines, taps and the branch to the gates
0.110 mW, the gates 0.021 mW and the clock pins of the 244 ungated flip-flops
0.771 mW.

RTL freeze
----------

The RTL of release 1.1 was frozen at commit fd13653. A functional change to a
released layout is made as an ECO on its final database, with the change to the
sources kept as a patch that the ECO's build applies to a copy. ECO 1 added the
clipping bits of ``STATUS`` in release 1.2 (Tamegan-ACQ integration notes,
section Release 1.2: ECO 1), and the sources have carried it since. Release 2.0
placed and routed them with the rest of the logic. In release 1.2 the seven
flip-flops of ECO 1 are on no chain, and its chains hold 4,097 and 651
flip-flops as in release 1.1.

The end of a capture or a run as ``STATUS`` shows it (section Crossings) needs
eight more flip-flops in the bridge. Release 2.0's spare groups hold no
flip-flops, so the change cannot be a metal-only ECO of its layout, and it is
released as release 2.1, a new base build of the changed sources with release
2.0's flow, outline, pins and macro places.
