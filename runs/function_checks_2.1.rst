Function checks: commands refused at the end of a run or a capture
==================================================================

Release 2.1's release run (``runs/release_2.1.rst``) caught 23 of the 30 mutants
drawn over all modules. Its new survivor, mutant 2, drops the refusal of a
``START`` in the logic of ``u_bridge.pass_end``
(``rtl/acq_bridge.sv:456: 'access_rejected || arm_taken' stuck at 0 as the
condition of 'err_busy <= 1'b1;', in the logic of u_bridge.pass_end``). A
``START`` that the core takes two to four ``clk`` cycles before the end of a run
is refused, since the run is still in progress, and executes after ``DONE`` is
set, while ``pass_end`` counts down to the fall of ``PASS_BUSY``. With the
mutant the refusal clears the count and ``PASS_BUSY`` stays set. No test of the
top-level testbench had a refused command execute in those four cycles, at the
end of a run or of a capture. The unit bench of the register port and bridge
caught the mutant, but the sign-off command runs the top-level testbench alone.

Commit 48e70fc adds two sweeps to the ``busy`` test of the top-level testbench.
The RTL, the constraints and the layout are release 2.1's.

- ``START``: a one-segment, one-pass run is timed from the ``START`` request to
  the rise of ``irq_done``. Then, for offsets from 30 ``clk`` cycles before that
  time, one cycle apart, a run is started and a second ``START`` raised at the
  offset, until one is acted on.
- ``ARM``: a capture of 1,024 samples is fed back to back, and a second ``ARM``
  is raised from 30 ``clk`` cycles before the last beat, one cycle apart, until
  one is acted on.

After each refusal the busy bit must fall. The first ``STATUS`` read that shows
the result bit may still show the busy bit, and the next read, at least four
``ctl_clk`` cycles later, may not. Each sweep must have at least 10 refusals and
one request acted on. It must also have two refusals that the register port
acknowledged late enough to show that the core executed them after it set the
result bit: at least two ``ctl_clk`` edges after the rise of ``irq_done``, or at
least four after the first ``ctl_clk`` edge that follows the rise of
``SNAPSHOT_VALID`` by the interface manual's timing. The ``busy`` watchdog is
9 ms; the test ends near 6 ms, 2.8 s of wall time in the sign-off bench.

Runs on scratch builds
----------------------

These builds compiled the new testbench against files outside the repository,
and none of them is kept. Each ran ``+test=busy`` alone.

.. list-table::
   :header-rows: 1

   * - Build
     - Result
   * - the sign-off command's mutated sources of release 2.1's release run, no
       mutant, seeds 1 to 13 but 8 (seed 8 is the sign-off run's)
     - passes at every seed; ``START``: 19 or 20 refused, 5 of them executed
       after ``DONE`` was set; ``ARM``: 28 refused, 3 or 4 of them after
       ``SNAPSHOT_VALID``
   * - the same, mutant 2, seeds 1 to 13
     - fails at every seed, 3 or 4 checks, such as ``START 17 clk cycles
       before irq_done: STATUS 0x0d6 after a refused request, 2 reads after the
       result bit rose``
   * - a copy of ``acq_bridge`` in which a refused ``ARM`` clears
       ``capture_end`` (the refusal stuck at 0 in the logic of
       ``capture_end``, written by hand), seed 8
     - fails 3 checks of the ``ARM`` sweep, ``STATUS 0x0d1 after a refused
       request`` (4 with the earlier form of the busy check, three reads after
       the result bit, which the message of 48e70fc gives)
   * - a copy of the testbench whose sweeps run from 90 to 61 ``clk`` cycles
       before the end, seed 8
     - fails the count checks of both sweeps (30 refused, 0 executed after the
       result bit, none acted on)
   * - a copy of the testbench with an internal monitor of
       ``u_bridge``, seed 8
     - refused ``START`` requests executed with ``pass_end`` at 4, 4, 2, 2 and
       1, and refused ``ARM`` requests with ``capture_end`` at 4, 3, 2 and 1
   * - the gate netlist of release 2.1's final database, as the sign-off
       command's gate simulation builds it, seed 8, from all ones and from a
       random start
     - passes from both starts; the same counts as on the RTL

All of them ran the testbench of 48e70fc, or a copy of it as stated.

Sign-off function checks
------------------------

``make function`` (the sign-off command with ``--only
lock,design,bench,coverage,mutants -j 8``) at 48e70fc, 6 min 46 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 43 s
   OPEN  mutants      1 of 2 items passed, 404 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
   coverage lines: 99.877 % (at least 90), 1619 of 1621 covered
   coverage branches: 99.462 % (at least 90), 925 of 930 covered
   2,all,caught,"test=busy,seed=8","rtl/acq_bridge.sv:456: 'access_rejected || arm_taken' stuck at 0 ..."

The draw is release 2.1's, since the RTL did not change. The survivors are 4,
8, 17, 27, 30 and 31 over all modules, the six of earlier releases, and 92, 95,
103 and 111 in control logic. The score stays under its bar of 26 and on the
pending list.

What was not run
----------------

No layout stage and no release run: the views, the record figures and the
other checks of release 2.1's release run stand. The sign-off command's gate
simulation of all 12 runs was not run with the new testbench; only the
``busy`` run on the final netlist above.
