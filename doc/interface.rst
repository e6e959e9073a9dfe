Tamegan-ACQ interface manual
============================

Tamegan-ACQ is seen by the chip through a sample port in the core clock domain, a
register port and an interrupt in the control clock domain, two reset inputs and
the scan ports. Number formats and the schedule are given in the Tamegan-ACQ
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 85 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 40 MHz, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     -
     - control reset, active low, asynchronous assertion
   * - ``smp_data``
     - in
     - 16
     - ``clk``
     - four complex samples
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - ``smp_data`` holds a beat
   * - ``reg_req``
     - in
     - 1
     - ``ctl_clk``
     - register access request
   * - ``reg_we``
     - in
     - 1
     - ``ctl_clk``
     - write when 1, read when 0
   * - ``reg_addr``
     - in
     - 10
     - ``ctl_clk``
     - register address (32-bit registers)
   * - ``reg_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``reg_ack``
     - out
     - 1
     - ``ctl_clk``
     - register access acknowledge
   * - ``irq_done``
     - out
     - 1
     - ``ctl_clk``
     - done interrupt, a level
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode (reset bypass, clock gates open)
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - scan chain outputs

In functional mode ``scan_en`` and ``scan_mode`` must be 0. Before scan insertion
``scan_out`` is tied to 0.

Sample port
-----------

A beat is taken on every rising edge of ``clk`` at which ``smp_valid`` is 1 and a
capture is running. Beats may come on consecutive cycles or with any gap, since the
port has no backpressure. A beat carries four samples. Sample j of the beat (j = 0
to 3) is in bits ``4j+3`` to ``4j``, the first sample in the low nibble. In each
nibble the upper two bits are the I code and the lower two bits the Q code. A code
c stands for the value 2c - 3.

.. list-table::
   :header-rows: 1

   * - Code
     - Value
   * - 00
     - -3
   * - 01
     - -1
   * - 10
     - +1
   * - 11
     - +3

Beats are ignored while no capture runs, including while ``rst_n`` is asserted.

Register port
-------------

The port is a four-phase handshake on ``ctl_clk``. The master raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` is 1. The block raises ``reg_ack`` with ``reg_rdata`` valid, and holds
both until ``reg_req`` falls. The master then lowers ``reg_req``, the block lowers
``reg_ack``, and the next request may rise in the cycle after ``reg_ack`` is seen
low. ``reg_rdata`` is 0 while ``reg_ack`` is 0, and also during the acknowledge
of a write.

An access to a control register is acknowledged within four ``ctl_clk`` cycles
of ``reg_req`` rising. An access marked core in the register table goes to the
core clock domain and is acknowledged about eight ``ctl_clk`` cycles after the
request. No access waits for a capture or a pass. A ``STATUS`` read made after a
core access has been acknowledged shows all status changes caused by that access.

Addresses that the table does not list read 0 and ignore writes. Reads of
``COMMAND`` and ``CODE_DATA_HIGH``, writes of read-only registers and accesses to
unlisted addresses are served by the control side as control register accesses.
Bits that a register does not define read 0 and ignore writes.

Registers
---------

The access types are RW (read and write), RO (read only), WO (write only, reads
0) and W1C (write 1 to clear). Registers of the ctl side are held in the control
domain. Registers of the core side are read or executed in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ctl
     - 0x5441_4301
     - block identifier
   * - 0x001
     - ``COMMAND``
     - WO
     - core
     - 
     - bit 0 ``START``, bit 1 ``ARM``, bit 2 ``ABORT``
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - ctl, writes core
     - 0
     - status and sticky error bits, see below
   * - 0x010
     - ``CAPTURE_LENGTH``
     - RW
     - ctl
     - 0
     - bits 16:0, samples to capture (1 to 65,536)
   * - 0x011
     - ``SEGMENTS``
     - RW
     - ctl
     - 0
     - bits 6:0, segments per pass S (1 to 120)
   * - 0x012
     - ``PASSES``
     - RW
     - ctl
     - 0
     - bits 3:0, passes per run (1 to 8)
   * - 0x013
     - ``CARRIER_START``
     - RW
     - ctl
     - 0
     - carrier frequency word of pass 0
   * - 0x014
     - ``CARRIER_STEP``
     - RW
     - ctl
     - 0
     - added to the carrier frequency word for each further pass
   * - 0x015
     - ``CODE_RATE``
     - RW
     - ctl
     - 0
     - code advance per sample, in units of 2^-32 chip
   * - 0x016
     - ``CODE_START_CHIP``
     - RW
     - ctl
     - 0
     - bits 13:0, chip of replica sample 0 (0 to 10,229)
   * - 0x017
     - ``CODE_START_FRACTION``
     - RW
     - ctl
     - 0
     - chip fraction of replica sample 0, in units of 2^-32 chip
   * - 0x018
     - ``CODE_SIGNS``
     - RW
     - ctl
     - 0
     - bits 3:0 signs before the code wrap, bits 7:4 after it, each in the code
       order E5a-I, E5a-Q, E5b-I, E5b-Q from the low bit
   * - 0x019
     - ``ACC_SHIFT``
     - RW
     - ctl
     - 0
     - bits 3:0, right shift from accumulator to inverse input
   * - 0x01A
     - ``THRESHOLD``
     - RW
     - ctl
     - 0
     - bits 15:0, detection threshold
   * - 0x020
     - ``CODE_ADDR``
     - RW
     - ctl
     - 0
     - bits 9:0, code memory word of the next write
   * - 0x021
     - ``CODE_DATA_LOW``
     - RW
     - ctl
     - 0
     - bits 31:0 of the next code word
   * - 0x022
     - ``CODE_DATA_HIGH``
     - WO
     - core
     -
     - bits 63:32 of the code word, starts the write
   * - 0x030
     - ``MEM_ADDR``
     - RW
     - ctl
     - 0
     - bits 11:0 word, bits 14:12 memory select
   * - 0x031
     - ``MEM_DATA_LOW``
     - RO
     - core
     -
     - reads the selected word, returns bits 31:0
   * - 0x032
     - ``MEM_DATA_HIGH``
     - RO
     - ctl
     - 0
     - bits 63:32 of the word that ``MEM_DATA_LOW`` read last
   * - 0x040
     - ``SNAPSHOT_LENGTH``
     - RO
     - core
     - 0
     - bits 16:0, samples in the valid snapshot
   * - 0x041
     - ``INPUT_POWER``
     - RO
     - core
     - 0
     - bits 20:0, sum of I squared plus Q squared over the snapshot
   * - 0x042
     - ``SEGMENT_CYCLES``
     - RO
     - core
     - 0
     - bits 15:0, longest segment of the last pass in ``clk`` cycles, written
       when a run ends, 0 during a run and after an aborted run
   * - 0x043
     - ``PASSES_DONE``
     - RO
     - core
     - 0
     - bits 3:0, passes completed in the current or last run
   * - 0x044
     - ``BEST_PASS``
     - RO
     - core
     - 0
     - bits 2:0, pass with the highest top power of the passes ended so far,
       updated with ``PASSES_DONE`` as each pass ends
   * - 0x080 + 4p
     - ``RESULT_LAG(p)``
     - RO
     - core
     - 0
     - bits 8:0 top lag, bits 24:16 second lag, bit 31 detection flag
   * - 0x081 + 4p
     - ``RESULT_TOP(p)``
     - RO
     - core
     - 0
     - bits 23:0, power at the top lag
   * - 0x082 + 4p
     - ``RESULT_SECOND(p)``
     - RO
     - core
     - 0
     - bits 23:0, power at the second lag
   * - 0x083 + 4p
     - ``RESULT_TOTAL(p)``
     - RO
     - core
     - 0
     - bits 31:0, total power over lags 0 to 511

The pass index p is 0 to 7. Core registers take their reset values at a reset of
the core.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``CAPTURE_BUSY``
     - RO
     - a capture is armed or running, or ended less than four ``clk`` cycles ago
   * - 1
     - ``PASS_BUSY``
     - RO
     - a run of passes is in progress, or ended less than four ``clk`` cycles
       ago
   * - 2
     - ``DONE``
     - W1C
     - a run has ended, or a start was rejected
   * - 3
     - ``ERR_ILLEGAL``
     - W1C
     - a start or an arming was rejected for its settings
   * - 4
     - ``ERR_BUSY``
     - W1C
     - a command arrived while a capture or a pass was running
   * - 5
     - ``ACCESS_LOST``
     - W1C
     - a core access was cut off by a core reset
   * - 6
     - ``SNAPSHOT_VALID``
     - RO
     - ``SNAPSHOT_LENGTH`` is not 0
   * - 7
     - ``CODES_VALID``
     - RO
     - the code memory has been loaded since the last core reset
   * - 8
     - ``ACC_SATURATED``
     - W1C
     - a write of the coherent accumulator was clipped to 24 bits on I or Q
   * - 9
     - ``INVERSE_CLIPPED``
     - W1C
     - the inverse transform clipped a value to 12 bits, at its input or in one
       of its stages

Bits 0 to 4 and 6 to 9 are held in the core and reach ``STATUS`` through
synchronizers, each on its own. A change that no command caused appears two to
three ``ctl_clk`` cycles after it happens in the core. At the end of a capture or
a run the core sets ``SNAPSHOT_VALID`` or ``DONE`` first and clears
``CAPTURE_BUSY`` or ``PASS_BUSY`` four ``clk`` cycles later. That is more than one
``ctl_clk`` cycle plus the skew that the synchronizers allow, so no ``STATUS`` word
shows a busy bit cleared while the result bit of the same end is still 0. The
result bit appears two to three ``ctl_clk`` cycles after the end, and the busy bit
falls in ``STATUS`` four ``clk`` cycles and two to three ``ctl_clk`` cycles after
it. Between the two, both bits read 1, and ``irq_done`` can rise while
``PASS_BUSY`` still reads 1. Right after a control reset the core bits read 0, for
the time given under Resets. A write to ``STATUS`` is a core access that clears
the core bits written with 1. ``ACCESS_LOST`` is held in the control domain and
cleared by the same write.

``ACC_SATURATED`` and ``INVERSE_CLIPPED`` are set during a run, at the clip, and
stay set until a legal start, a write of 1 or a core reset clears them. They
therefore cover every pass since the last legal start. A clip in the core cycle
in which a write of 1 clears the bit leaves it set. The same holds for ``DONE``
and the end of a run. ``ACC_SATURATED`` shows that
the signal fills the accumulator within ``SEGMENTS`` segments, and
``INVERSE_CLIPPED`` that ``ACC_SHIFT`` is too small for it. Either lowers the
detection statistic. A clip in the forward transforms sets no bit.

``irq_done`` is the synchronized ``DONE`` bit, registered, and has no enable. It
falls when ``DONE`` is cleared. Bits 8 and 9 do not reach ``irq_done``.

Commands
--------

A write to ``COMMAND`` sends the bits that are set to the core. If ``ABORT`` is
set, the other bits are ignored. Otherwise ``ARM`` is executed before ``START``.
``START`` written together with a legal ``ARM`` starts no pass and sets
``ERR_BUSY``, because the capture is then running. If the arming is rejected for
its length, ``START`` acts as if written alone.

Arming a capture takes ``CAPTURE_LENGTH`` L. With 1 <= L <= 65,536 the capture is
armed, ``SNAPSHOT_LENGTH`` and ``INPUT_POWER`` become 0, and the first beat after
the arming is sample 0. The capture ends when L samples are written, and then
``SNAPSHOT_LENGTH`` becomes L and ``INPUT_POWER`` the sum over those L samples.
In the core, ``SNAPSHOT_VALID`` rises at the third rising edge of ``clk`` after
the edge that takes the beat holding sample L - 1, and ``CAPTURE_BUSY`` falls at
the seventh. A
final beat that holds samples beyond L is written but not counted, and the nibbles
of the last word after the last beat are written as 0. With any other
L the arming is rejected, ``ERR_ILLEGAL`` is set and the snapshot is unchanged.

A start copies all configuration registers at once. Firmware may therefore change
them during a run to prepare the next one. A start is legal when all of these
hold:

- 1 <= S <= 120 for S = ``SEGMENTS``,
- 512 (S + 1) <= ``SNAPSHOT_LENGTH``,
- 1 <= ``PASSES`` <= 8,
- ``CODE_START_CHIP`` <= 10,229,
- ``CODES_VALID`` is 1.

A legal start clears ``PASSES_DONE``, ``BEST_PASS``, ``SEGMENT_CYCLES``, all
result registers, ``ACC_SATURATED`` and ``INVERSE_CLIPPED``, sets ``PASS_BUSY``
and runs the passes. Each pass writes its result registers when it ends. After
the last pass ``DONE`` is set, and ``PASS_BUSY`` falls four ``clk`` cycles later. An illegal start runs
nothing, changes no result, and sets ``ERR_ILLEGAL`` and ``DONE``.

``ABORT`` stops a capture or a run at once. An aborted capture leaves
``SNAPSHOT_LENGTH`` at 0. An aborted run keeps the results of the passes that had
ended, and does not set ``DONE``. ``ABORT`` while idle has no effect.

Requests during a capture or a run
----------------------------------

Busy is judged when the core takes the access, from the capture and the run
themselves, which end four ``clk`` cycles before their busy bits fall. While a
capture is armed or running or a run is in progress, a ``START``, an ``ARM``, a
code write or a ``MEM_DATA_LOW`` read is acknowledged without waiting, has no
effect and sets ``ERR_BUSY``. A code write then does not advance ``CODE_ADDR``,
and a ``MEM_DATA_LOW`` read returns 0 and sets ``MEM_DATA_HIGH`` to 0. Register writes to the
control side, result reads, status reads, ``DONE`` clears and ``ABORT`` act as
usual. The core takes requests one at a time, in the order in which the register
port passes them on, and no other ordering arises.

Code memory
-----------

The code memory holds 640 words of 64 bits. Word w holds chips 16w to 16w + 15 of
the four primary codes. Chip 16w + j is in bits 4j + 3 to 4j of the word, in this
order from bit 4j: E5a-I, E5a-Q, E5b-I, E5b-Q. A chip bit b stands for the value
1 - 2b. Chips 10,230 to 10,239 are not read.

Firmware writes ``CODE_ADDR``, then for each word ``CODE_DATA_LOW`` and
``CODE_DATA_HIGH``. The write of ``CODE_DATA_HIGH`` writes the word to the code
memory and advances ``CODE_ADDR`` by one (from 1023 to 0). A write of word 639
sets ``CODES_VALID``.

Memory window
-------------

While the core is idle, ``MEM_DATA_LOW`` reads one word of a memory and returns
bits 31:0, and ``MEM_DATA_HIGH`` returns bits 63:32 of the same word. The window
is provided to check memory contents at the transform and accumulator boundaries.

.. list-table::
   :header-rows: 1

   * - Select
     - Memory
     - Words
     - Word format
   * - 0
     - snapshot
     - 4,096
     - 16 samples, sample 16w + j in bits 4j + 3 to 4j
   * - 1
     - code memory
     - 1,024
     - as written
   * - 2
     - accumulator
     - 1,024
     - bits 23:0 I, bits 47:24 Q, two's complement, bits 63:48 zero
   * - 3
     - butterfly unit 0 points
     - 1,024
     - bits 11:0 I, bits 23:12 Q, upper bits zero
   * - 4
     - butterfly unit 1 points
     - 1,024
     - as select 3

Other selects return 0. The word address is taken modulo the memory size. Points
are addressed by their point address (the bank and word that hold them are not
visible). After a run, the accumulator holds the accumulation of the last pass,
unit 0 the inverse transform output of the last pass (lag t at point address
bitrev(t)), and unit 1 the replica spectrum of the last segment.

Resets
------

Each reset must be held for at least four ``ctl_clk`` periods (100 ns) with both
clocks running. The two resets may be asserted and released in any order and at
any time.

A core reset (``rst_n``) alone:

- stops a capture or a run at once, and returns all core registers to their
  reset values,
- clears ``SNAPSHOT_VALID`` and ``CODES_VALID``, so a start is illegal until the
  codes are loaded again and a new capture has ended, because a reset that
  asserts near a memory clock edge may disturb stored words,
- sets ``DONE``, ``ERR_ILLEGAL``, ``ERR_BUSY``, ``ACC_SATURATED`` and
  ``INVERSE_CLIPPED`` to 0 and leaves ``ACCESS_LOST``, so ``irq_done`` falls,
- leaves the control registers unchanged.

A core access (marked core in the table) that is pending when the core reset
asserts is handled in one of two ways. If the core had acknowledged it before the
reset reached the control side, it completes as usual. Otherwise it is
acknowledged once, after the core has left reset, with read data 0, and
``ACCESS_LOST`` is set. Its effect is then undefined, but any effect that it can
have is cleared by the core reset. A lost access changes no control register, so
``CODE_ADDR`` and ``MEM_DATA_HIGH`` keep their values. Firmware must repeat such an
access.

A core access that starts while the core is in reset waits, without ``reg_ack``,
until the core has left reset, and then completes as usual at the edges given
under Leaving reset. The control side learns of a core reset through a two-flop
synchronizer. A core access whose ``reg_req`` rises before the first ``ctl_clk``
edge after ``rst_n`` falls (in silicon, where the synchronizer can take one edge
more, before the second) is therefore treated as pending at the reset. A core
access that starts later waits, like one that starts while the core is in reset.

A control reset (``ctl_rst_n``) alone:

- returns all control registers to their reset values and clears
  ``ACCESS_LOST``,
- holds ``reg_ack`` and ``irq_done`` at 0, and ignores ``reg_req``,
- leaves a capture or a run going, with the configuration taken at its start,
- leaves ``DONE``, ``ERR_ILLEGAL``, ``ERR_BUSY``, ``ACC_SATURATED`` and
  ``INVERSE_CLIPPED`` set in the core, so ``irq_done`` rises again after the reset if a run has
  ended.

A core access that was pending when the control reset asserted has taken effect
in the core if and only if the core had taken it before it saw the reset. The
register port gives it no acknowledge. After a control reset the first core
access waits until the core has seen the control side leave reset (about six
``ctl_clk`` cycles). Control register accesses are served from the first cycle
after the reset ends.

An access that arrives in the first cycle after either reset ends follows the
rules above. A control register access is served at once, and a core access
completes once both sides are out of reset.

Leaving reset
~~~~~~~~~~~~~

The edges below are rising edges counted from the release, so that edge 1 of a
clock is its first rising edge after the reset input rises. They follow from the
two-flop reset and status synchronizers, with ``clk`` at 85 MHz and ``ctl_clk``
at 40 MHz, and hold for every phase of the two clocks. In silicon a synchronizer
whose input changes close to its clock edge can take one edge more, so each
crossing on the path may add one edge of its own clock.

After ``rst_n`` rises, the core leaves reset at ``clk`` edge 2, and its registers
act from edge 3. The control side passes core accesses on again from the third
``ctl_clk`` edge after ``clk`` edge 5, called edge H. Depending on the phase of the
clocks, edge H is ``ctl_clk`` edge 4, 5 or 6. A core access waits for edge H if it
was lost at the core reset, or if its ``reg_req`` rose before ``ctl_clk`` edge
H - 1, which includes every access that started while the core was in reset.
``reg_ack`` of the waiting access rises as follows.

.. list-table::
   :header-rows: 1

   * - Access waiting for the release
     - ``reg_ack`` rises at
     - ``ctl_clk`` edge after ``rst_n`` rises
   * - lost at the core reset
     - edge H
     - 4 to 6
   * - read of a core register, write of ``STATUS``
     - 5 edges after H
     - 9 to 11
   * - write of ``COMMAND`` or ``CODE_DATA_HIGH``
     - 7 edges after H
     - 11 to 13

A ``MEM_DATA_LOW`` read of a listed memory also waits for that memory.

After ``ctl_rst_n`` rises, the control side leaves reset at ``ctl_clk`` edge 2 and
takes a request from edge 3, so the first ``reg_ack`` can come at edge 4. The
synchronizers of ``STATUS`` bits 0 to 4 and 6 to 9 restart with the control
reset. A ``STATUS`` read acknowledged at edge 4 therefore returns 0 in every bit,
even where the core holds a 1. A read acknowledged at edge 5 or later returns
these bits as the core holds them.
