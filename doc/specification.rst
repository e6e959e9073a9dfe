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
at its pins. This gives the read paths more of the period. In the release run,
at the slow corner without derating and with an ideal edge at the clock pin, the
earliest SRAM clock pin is reached 1.30 ns after the pin and the latest
flip-flop 2.95 ns after it.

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
is the same for the frozen RTL. Its limits are a die area of at most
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

RTL freeze
----------

The RTL of release 1.1 was frozen at commit fd13653. A functional change to a
released layout is made as an ECO on its final database, with the change to the
sources kept as a patch that the ECO's build applies to a copy. ECO 1 added the
clipping bits of ``STATUS`` in release 1.2 (Tamegan-ACQ integration notes,
section Release 1.2: ECO 1), and the sources have carried it since. The next
base build places and routes them with the rest of the logic. In release 1.2
the seven flip-flops of ECO 1 are on no chain, and its chains hold 4,097 and 651
flip-flops as in release 1.1.
