Design review
=============

The plan was checked before any design work by working concrete cases through
it, and a second round of cases was then worked from the plan and the
requirements. Each row gives a failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. Bench
runs are named by their ``+test`` plusarg and model tests by what they check.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A control reset 10 ns after the synchronizer of the core has taken START clears the
       configuration, so the core starts a pass on reset values. A core reset during a
       result read returns 0 and acknowledges while the core is in reset.
     - high
     - Crossing data is held in registers without reset, loaded only when the request
       rises. A request rises only while the synchronized acknowledge is low. The reset
       of the other side is synchronized and used as a synchronous clear. The
       outcomes are stated in the Tamegan-ACQ interface manual, section Resets.
     - ``ctl_reset``, ``core_reset``
   * - DR2
     - The inverse transform overflows. With a = 2047 and b = 2047 + 2047j at
       W = exp(-j pi/4), (a + bW)/2 = 2471 in a decimation-in-time butterfly. In the
       decimation-in-frequency butterfly that was built, b' reaches 2895 at
       d = 4095 + 4095j.
     - high
     - All butterfly outputs saturate to 12 bits, in the model and the RTL.
     - ``strong``: the strong case clips the inverse input and stage 0, and the
       stage_clip case clips inverse stage 0 alone, each against the model. The
       same run saturates the accumulator twice, in the saturate case over 120
       segments (accumulator window and clipping bits against the model) and in a
       pass of 26 segments on a constant snapshot with ``CODE_RATE`` 0, where
       ``ACC_SATURATED`` must stay 0 until the product pass of the last segment and
       be set at the end. Model tests of a saturating signal and of the constant
       pass at 25 and 26 segments.
   * - DR3
     - Capture length and segment count are not tied. L = 16,384 with S = 120 reads
       unwritten words, L = 0 sets the flag on every pass, S = 0 reports the previous
       accumulator.
     - medium
     - The legal start ties S to the snapshot length L and bounds S and P
       (Tamegan-ACQ interface manual, section Commands). An illegal start runs
       nothing and sets the error and done bits.
     - ``illegal``
   * - DR4
     - Code writes and capture arming during a pass collide on single-port CODE and SNAP
       or stall the register port, so abort cannot be sent.
     - medium
     - Such commands are acknowledged at once with no effect and ``ERR_BUSY``. Abort is
       always accepted.
     - ``busy``
   * - DR5
     - Clock gating as first planned gated the register port and CODE while idle, so
       ``reg_ack`` never rises and code loads are lost, and a gate enable came from the
       other clock domain.
     - medium
     - The ungated set is named in the specification. Code writes and window reads open
       the gates they need. Each enable comes from the clock domain of its gate.
     - ``codes``, idle power script
   * - DR6
     - The idle ratio is taken against the product and transform phases alone. These
       phases are 91.6% of a 120-segment pass, and an idle power of 0.146 P passes
       against them but fails against the whole pass.
     - medium
     - Full load is the average over whole back-to-back passes.
     - idle power script, windows printed by ``workload``
   * - DR7
     - The segment figure was undefined. Pass length over S includes the inverse
       transform, so 955,324 / 120 = 7,961 fails although each segment meets 7,900.
     - medium
     - ``SEGMENT_CYCLES`` holds the longest segment of the last pass. The bench checks it
       against the difference of two pass lengths.
     - ``workload``
   * - DR8
     - A generated AltBOC table is not hand-written RTL and is judged by toggles.
     - medium
     - The phase table and the twiddle table are hand-written case statements. A model
       test evaluates the AltBOC definition of the Galileo Open Service Signal-In-Space
       Interface Control Document and compares.
     - model tests of both tables
   * - DR9
     - Estimated macro positions lie outside the estimated core, and the 80 um gaps are
       79.5 um.
     - medium
     - Positions are computed by query from the core box and the LEF sizes.
     - floorplan check script in CI
   * - DR10
     - The locked cell limit of 62,000 is twice the planned 31,000, so the size check
       passes up to 93,000 logic cells.
     - medium
     - No change to the limit. The planned size stays 31,000, the first synthesis is counted
       against it, and area is held by the outline once it joins the limits.
     - first synthesis count in the run records

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each E5 component carries its own secondary code and data sign, and the signs
       may change at the code wrap. As first stated, received signs (+, +, -, -)
       against a replica of (+, +, +, +) cancel the peak, as do 6 of the 16
       combinations. The model shows 4 combinations that cancel at every lag, while
       (+, +, -, -) and (-, -, +, +) invert one side band and move the peak by one
       sample at 0.83 of its amplitude.
     - high
     - ``CODE_SIGNS`` gives a sign to each code, one set before and one after the code
       wrap, applied ahead of the phase table.
     - ``signs``, model test of the sign combinations
   * - R2
     - A reset of one domain asynchronously clears handshake flops that the other domain
       samples, so some configuration flops load and others hold.
     - high
     - Each side synchronizes the reset of the other side and uses it as a synchronous
       clear. The control side raises no request until the core has seen its reset
       end.
     - ``ctl_reset``, crossing check
   * - R3
     - A core reset during a register access leaves the port without a defined
       acknowledge.
     - medium
     - Such an access is acknowledged once, after the core leaves reset, with
       ``ACCESS_LOST`` set, unless the acknowledge of the core had already arrived.
     - ``core_reset``
   * - R4
     - The done interrupt is lost when a run ends during a control reset.
     - medium
     - ``DONE`` is held in the core and reaches ``irq_done`` through a synchronizer, so
       it rises again after the control reset.
     - ``ctl_reset``
   * - R5
     - An aborted capture leaves a spliced snapshot that a start accepts.
     - medium
     - Arming sets the valid snapshot length to 0, and only a completed capture sets it.
     - ``abort``
   * - R6
     - A core reset near a memory clock edge may disturb stored code words, and later
       passes use a damaged replica without an error.
     - medium
     - A core reset clears ``CODES_VALID`` and the snapshot length, and a start is
       illegal until both are renewed.
     - ``core_reset``

Changes after the review
------------------------

The inverse transform runs on the forward decimation-in-frequency datapath. The
accumulator is conjugated on its way into unit 0 and loaded in natural bin order.
The lag powers then equal those of the planned decimation-in-time inverse, and no
second butterfly structure is built. The model test of the inverse compares the
two in floating point.

The replica generator writes one replica sample a cycle, because the 512 replica
samples of a segment fit the 512-cycle load. A memory window was added to read the
snapshot, code memory, accumulator and work banks while idle, so that the bench
can compare the transform and accumulator boundaries with the model. Results are
kept for up to eight passes, and ``PASSES`` is therefore limited to 8. The scan
chains were first built across both clock domains, with one lockup latch where a
chain changed clock. They now stay inside one domain, seven chains on ``clk`` and
one on ``ctl_clk``. No round of failing cases has been worked on these changes.

Mutant survivors
----------------

The draw of mutants over all modules leaves survivors that no bench run catches.
They are kept here with the runs that tried them, because the score misses its
bar while they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Six mutants survive every bench run, so the mutants check catches 24 of
       the 30 drawn over all modules against a bar of 26. They invert the replica
       load-done compare (acq_replica.sv line 183), drop the reset of the pass
       carrier (acq_sequencer.sv line 94), hold the CODE read enable during
       writes (sram_1p_1024x64.sv line 14), clear the first-segment flag at the
       last segment (acq_sequencer.sv line 206), keep the segment counter
       running outside a pass (acq_sequencer.sv line 293) and keep a clock gate
       open after the access that opened it (acq_bridge.sv line 349, line 340
       in release 1.1).
     - low
     - None in the design, because no port shows any of the six. The wipe-off
       always ends a load after the replica, the carrier, the flag and the count
       are loaded again at the start of a run or pass before they are used,
       every use of the code row follows a fresh read, and the open gate clocks
       only registers that are idle or refilled before use. The sign-off proof
       decides none of them within its 20 s limit. Longer proofs of the same
       mutant-against-original miters (table below) found two not equivalent,
       each at a pin of an instance that the proof cuts out and never at a
       port, and left four undecided. The RTL of the released layouts is
       frozen, and the score stays on the pending list with three attempts for
       each survivor.
     - ``busy``: aborts in the loads of segments 0 and 1, then an idle longer
       than the segment limit. ``core_reset``: a core reset in pass 1 followed
       by an illegal and a legal start, a core reset with START just taken, two
       single-segment passes from just before the code wrap, and an abort in
       the inverse transform. ``codes``: window reads next to code writes, a
       snapshot read and idle beats before arming. ``signs``: code writes as
       the last core access before START. ``abort``: unit window reads before
       and after a run. None of them catches a survivor.

The proofs were run on the sources of release 1.1, whose draw numbers the
survivors 3, 7, 17, 25, 27 and 28. The current sources draw the same six
mutations as 3, 8, 17, 25, 27 and 28. Each proof compares the mutant with the
original design in one miter, in which memories, clock gates and other
instances are cut out, so that their input pins are compared as outputs and
their outputs are free. The sign-off command runs ABC's ``dprove`` on it under a
CPU limit of 20 s, and every survivor stops on that limit. By hand, the same
miters gave:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Limit
     - Outcome
   * - 3, replica load-done compare
     - ``dprove`` 900 s, ``pdr`` 300 s
     - undecided at both limits
   * - 7 (8 now), pass carrier reset
     - ``dprove`` 300 s, ``pdr`` 300 s
     - ``dprove`` gave up undecided after 223 s, ``pdr`` undecided
   * - 17, CODE read enable
     - ``dprove`` 300 s
     - not equivalent at frame 21 (41.6 s). Only the read enable (``A_REN``) of
       the CODE macro differs, in the clock cycle of a code write. The kit's
       memory model then also drives the written word on ``A_DOUT`` until the
       next read
   * - 25, first-segment flag
     - ``dprove`` 900 s, ``pdr`` 300 s
     - ``dprove`` gave up undecided after 481 s, ``pdr`` undecided
   * - 27, segment counter
     - ``dprove`` 900 s, ``pdr`` 300 s
     - undecided at both limits
   * - 28, access clock gate
     - ``dprove`` 300 s
     - not equivalent at frame 27 (49.1 s). Only the enable (``GATE``) of the
       three unit 0 clock gates differs, from the cycle in which the access
       timer runs out after a unit 0 window access

A frame of these miters is a step in which any set of the 11 clock nets ticks,
not a ``clk`` cycle. In both counterexamples every other compared pin and every
port stays equal. A comparison in simulation put the unmutated design beside
each of mutants 17 and 28 and compared ``reg_rdata``, ``reg_ack``, ``irq_done``
and ``scan_out`` at every clock edge of the 12 bench runs, from starts of all
zeros and all ones. No sample differed, while the memory's read enable differed
in 640 to 2,561 cycles a run and the gate enables in 14,683 to 234,808. The same
comparison showed a mutant that the bench catches (23) at ``irq_done``. That
comparison bench was a scratch copy and is not kept.

ECO 1
-----

ECO 1 adds the sticky bits ``ACC_SATURATED`` and ``INVERSE_CLIPPED`` to
``STATUS`` as a functional ECO on the release database. Its plan was checked in
the same way before the work started, by working cases through it against the
requirements and the released design. For release 1.2 the RTL, model, document,
testbench and constraint changes were patches that the ECO's build applied to a
copy of the release 1.1 sources (commit c690892). The sources of later commits
carry them, and the bench runs named below are those of the current testbench.
The stage_clip case is written by model/make_cases.py.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new crossing is unconstrained. Timed with the released constraints, the
       path from a new sticky flip-flop to its synchronizer matches none of the
       bounded crossings, so it is timed as an ordinary ``clk`` to ``ctl_clk`` path
       with nearest edges 12 ps apart (about -2.5 ns), and the crossings check
       finds sources that are not listed.
     - high
     - The sticky flip-flops sit in the bridge on the ungated ``clk``, and each
       reaches ``STATUS`` through its own sync_cell. The patched func.sdc and
       shift.sdc add them to the bounded status crossings, and the ECO sign-off
       configuration lists them as synchronizer crossings.
     - slack (39 of 39), crossings (6 of 6), constrained (19 of 19) and
       exceptions (3 of 3) of the ECO sign-off configuration on the ECO database
       (run record of ECO 1 on the release 1.1 database, run E)
   * - E2
     - The ECO start is not the released layout. Two builds from the same scripts
       already differ (setup +1.336 against +1.204 ns, hold totals before repair
       -2.361 against -2.358 ns), so an ECO applied to a rebuild is applied to
       other routing than was handed over, and the frozen check proves nothing
       about the released GDS.
     - medium
     - The base build is made to repeat exactly, checksums of the released layout
       are recorded, and the ECO build stops when the rebuilt start differs from
       them.
     - builds B and C of release 1.1, equal at every stage (run record of the
       repeatable base build); the ECO's start check found both equal to the
       record before ECO runs E and F (run record of ECO 1)
   * - E3
     - A ``STATUS`` read in the first ``ctl_clk`` cycle after a control reset shows
       the bits held in the core as 0 although the core keeps them, because the
       status synchronizers are cleared by the control reset. This holds for bits
       2 to 4, 6 and 7 of release 1.0 and for the new bits.
     - low
     - The interface manual (section Resets, Leaving reset) states that a
       ``STATUS`` read acknowledged at ``ctl_clk`` edge 4 after the control reset
       returns these bits as 0, and a read acknowledged at edge 5 or later their
       values. ECO 1 adds bits 8 and 9 to that list.
     - ``strong``: reads requested 0 to 3 cycles after a control reset with both
       new bits set, acknowledged at edges 4 and 5, then the bits kept
   * - E4
     - Clipping inside the inverse transform goes unflagged. With ``ACC_SHIFT`` 0,
       inputs that fit 12 bits (a = 2047, b = 2047 + 2047j) still clip in the
       inverse stages, while a bit set only at the inverse input stays 0.
     - low
     - ``INVERSE_CLIPPED`` is set by a clip at the inverse input and by a clip of
       any inverse butterfly output. Only b' is watched, because a' cannot clip in
       a halving stage and every inverse stage halves.
     - ``strong``, case stage_clip (the inverse input fits at ``ACC_SHIFT`` 2,
       inverse stage 0 and one forward output clip): the bit is read during the
       run, no earlier than the segment and the inverse load allow (8,806 cycles
       after the START request) and before ``DONE``, and matches the model at the
       end. Model tests of a stage clip and of the stage_clip case.

Apart from these rows, ``strong`` checks that a legal start and a core reset each
clear both bits. For these checks ``ACC_SATURATED`` is set by a pass of 26
segments on a constant snapshot with ``CODE_RATE`` 0, which saturates the
accumulator in its last segment (a model test confirms the segment, and a
``STATUS`` read 195,000 cycles after the START request finds neither bit set).
The saturate case would need 99 segments for each such check.

Release 2.0
-----------

Release 2.0 is a new base with spare cells and a clock network that costs less
while the engine idles. Its plan was checked in the same way before the work
started, by working cases through it against the requirements, the scripts and
RTL of the released design, and the idle power by group of release 1.2 (run
record Idle power by group, release 1.2). Its rows are numbered B1 to B5,
since R1 to R6 number the rows of the first review above; they follow the
order of the plan's review of release 2.0 (its R1 to R5).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Spare flip-flops with their clocks tied low are registers without a clock.
       The scan stage stops on registers without scan, a scan spare with a tied
       clock has no clock root, and 120 to 260 register clock pins without a
       clock fail the constrained check, which no allow entry excuses. The base
       could never sign off.
     - high
     - Spare groups hold combinational and tie cells only. Spare flip-flops are
       added only if a trial shows that scan flip-flops with a tied D, on a gated
       tree and on a chain, pass scan stitching and the constrained,
       equivalence, structure and clocks checks. Otherwise the specification
       states that a metal-only change cannot add a register.
     - The scan stage and a sign-off run limited to logic and timing on a
       placed database with spares, before the power grid is fixed, and the own
       spare check. Run record Spare flip-flop trial: 81 spare scan flip-flops
       passed scan stitching (chains of 596 to 663) and structure, equiv,
       constrained and clocks on a routed database; release 2.0 holds none, as
       its flow was fixed first. Release run: check-spares 11 of 11.
   * - B2
     - Moving a flip-flop to the clock of the unit that it serves breaks
       function. ``ACC_SATURATED`` behind ``u_product_gate`` misses a W1C write
       while idle and the clear of a legal start, because the gate gives its
       first edge two cycles later. ``reg_ack`` behind ``u_file_gate`` never rises
       on a local register read and never falls after a write.
     - medium
     - Sticky status bits, synchronizers, the sequencer state and the handshake,
       read data and interrupt flip-flops of the register port stay ungated.
       Every ungated flip-flop is listed with its reason in the specification
       (section Idle power, Ungated flip-flops), and one moves under a gate only
       where that list shows that it needs no edge while the gate is shut. A
       path that the remaining skew breaks is fixed at its data end (a register
       stage for the clipping flag inside the product unit, hold buffers at
       ``reg_ack``).
     - ``strong`` (W1C writes and the clear of a legal start) and ``codes``
       (register reads and writes while idle) of the top-level testbench, the
       table of ungated flip-flops in the specification, and routed timing of
       the paths into ``u_bridge.acc_saturated``, into the port valid
       flip-flops of the butterfly units and at ``reg_ack``. First release run
       of release 2.0: setup into ``u_bridge.acc_saturated`` +0.58 ns at slow
       (the worst setup), hold into ``u_unit1.port_valid_1`` +0.19 ns and at
       ``reg_ack`` +0.10 ns at fast. Release run with local trees by position:
       +0.61 ns, +0.18 ns and +0.28 ns, no flip-flop moved under a gate.
   * - B3
     - The ``ctl_clk`` flip-flops of the register port would split across two
       depths. Without the root chain the ungated port flip-flops are clocked
       near 0.75 ns at slow and the port registers behind ``u_file_gate`` near
       1.6 ns, about 0.75 ns from their mean, against the 0.5 ns that the clocks
       check allows (2% of 25 ns, as that is more than 300 ps).
     - medium
     - The register port's flip-flops on ``ctl_clk``, gated and ungated, are
       built to the same depth from one point.
     - The clocks check of the sign-off command, and the own insertion and skew
       script at both corners after the clock tree. Release run of release 2.0:
       the local tree has a second stage; the ungated ``ctl_clk`` flip-flops are
       reached at 1.179 to 1.212 ns and those behind ``u_file_gate`` at 1.415 to
       1.601 ns at slow, and the clocks check puts the port registers within
       0.341 ns of their mean (bar 0.75 ns, 3% of the period with macros).
       Release run with local trees by position: the ungated ``ctl_clk``
       flip-flops at 1.012 to 1.056 ns and those behind ``u_file_gate`` at 1.404
       to 1.599 ns at slow, port registers within 0.479 ns of their mean.
   * - B4
     - The spare grid covered only the two logic channels. The clock pins are at
       x 1671 to 1690 um on the north edge, so the new gates, root buffers and
       ungated flip-flops in the gap between SNAP1 and CODE lie 280 to 380 um
       from any group of the north channel, as do cells south of the south
       channel.
     - medium
     - Groups cover every row area outside the macro halos, and the own spare
       check measures the distance from every placed logic cell to its nearest
       group.
     - The own spare check, seen failing once. First release run of release
       2.0: the farthest of 44,459 placed logic cells is 140.9 um from its group
       (bar 150 um), and check-spares-fault fails on a spare with a connected
       output. Release run with local trees by position: the farthest of 44,515
       is 140.9 um from its group.
   * - B5
     - Spare names of the form spare_GROUP_TYPE repeat within a group that holds
       two cells of one type. The database refuses or renames them, and an ECO
       script cannot use a hand-off list with repeated names.
     - medium
     - Spares are named spare_GROUP_TYPE_INDEX.
     - The own spare check (unique names) and the spare list view. Release run
       of release 2.0: 810 spares and their tie nets, each name once, and 810
       lines of ``tamegan_acq_spares.txt`` that match the database.

The same round estimated, without timing, that the farthest gated sinks (unit
0 and its banks, about 3 mm of wire from the ``clk`` pin) cannot come down to
the first planned insertion of about 2 ns at slow. The tree is therefore built
as an always-on spine to regional taps, with the gates and a local tree for the
ungated flip-flops at each tap, and the far insertion is reported instead of
forced down. The fixed part of the idle figure (about 0.78 mW for the clock pins
of the ungated flip-flops, the gates and leakage) leaves little margin under
half of release 1.2's figure, so the aim is at most 1.6 mW. The change at full
load was estimated as near zero. Reset removal from the core's reset
synchronizer to the far gated flip-flops and scan-shift hold between ungated and
gated flip-flops were not worked as cases. Both are timed at both corners like
any other path.
