Repeatable base build
=====================

Three builds of the same stages to GDS, with the thread counts pinned (8 for
synthesis and placement, 4 for the back end), had given three routings. Their
slack on the routed extraction, before the routed repair, and after it:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup before repair
     - Hold TNS before repair, fast
     - Setup after repair
   * - closure run
     - +0.786 ns
     - -2.361 ns
     - +1.336 ns
   * - release 1.0 build (empty build folder)
     - +0.784 ns
     - -2.358 ns
     - +1.204 ns
   * - fresh clone of 5e2a9bd
     - +0.786 ns
     - -2.360 ns
     - +1.211 ns

Cause
-----

A fourth build (A) was made from a clean checkout of 5e2a9bd and compared stage
by stage with the release 1.0 build, database against database and as DEF. The
synthesized netlist and the floorplan and placed databases were equal byte for
byte. The scan database differed in 382 bytes while its DEF was equal, and the
DEF of every later stage up to antenna repair, and the route guides, were equal
too. The differing bytes hold the free list of the instance table: the ids of
the eight tie cells that held ``scan_out`` low, in another order.

The scan stage removed those tie cells in the order of ``lsort -unique`` on
their handles. A handle is a memory address, which changes from run to run, so
the cells were destroyed in another order each time and later cells (clock
buffers, repair buffers, diodes) took their ids in another order. The DEF does
not show this, but the detailed router reads the database, and from the same
global routes it found other violations in its first pass (1,598 in the release
1.0 build, 1,614 in the builds below) and ended with other wires. The stage now removes the tie cells in name order
(commit 880003d). Build A was stopped in detailed routing once the cause was
found.

Two builds after the fix
------------------------

Builds B and C were made from two clean checkouts of 880003d, each with an empty
build folder and an empty home folder, started four minutes apart on this
machine while other runs kept its load at 12 to 17 on 15 cores.

Every stage's database is equal in B and C, byte for byte, with one exception.
The antenna database differs in 653 bytes: the access points of the new diodes,
which pin access builds in parallel, carry other ids. Their places are the
same, the DEF of the stage is equal, and the routed database that follows is
equal byte for byte again. The detailed router found 8,908, 1,614, 1,236, 8, 2,
2 and 0 violations in its passes in both builds, and 1,171, 556, 530, 0, 93,
11, 2 and 0 in the routed repair.

.. list-table::
   :header-rows: 1

   * - Build B and build C
     - SHA-256
   * - final database as DEF
     - ``a14c14c000e82ffd71b6feaccb7649fbb99408156a3562d9f53dcce3bb1a5d34``
   * - final database file
     - ``74997b6b48ffa80f1cdaf729ea1fead6731a63e597dca59d4d50857e963cf190``
   * - GDS, dates cleared
     - ``a83d3d95e2f4d17f33486a4e555d759370eaae64209185b36d73ab37a159fb7a``

``scripts/checksums.sh`` computes these: the synthesized netlist as a file,
each stage's database written as DEF by ``write_def`` in a fresh OpenROAD
session and as the database file itself (the antenna stage by its DEF only),
and the GDS with the twelve date fields of each BGNLIB and BGNSTR record set to
zero (``scripts/gds_digest.py``). ``runs/release_checksums.txt`` holds the
list for every stage, and ``make check-checksums`` compares a build with it.

Slack of builds B and C, equal in both (ns):

.. code-block:: text

   scene      check worst before  worst after   total before    total after
   func_slow  setup        0.786        1.328          0.000          0.000
   func_slow  hold        -0.077        0.146         -0.486          0.000
   func_fast  setup        5.876        5.875          0.000          0.000
   func_fast  hold        -0.094        0.049         -2.361          0.000
   shift_slow setup       21.122       21.123          0.000          0.000
   shift_slow hold        -0.077        0.146         -0.531          0.000
   shift_fast setup       24.966       24.962          0.000          0.000
   shift_fast hold        -0.094        0.049         -2.507          0.000

Build time
----------

Build B took 2 hours 7 minutes to the views: scan 72 s, clock tree 258 s,
routing 77 minutes, routed repair 30 minutes, finish 157 s, GDS and views 2
minutes. The routing stage took 86 minutes in the release 1.0 build and 77 here,
and the closure run reached its views in 68 minutes. The closure run's machine
load was not recorded, and the difference was not looked into further.

What was not checked
--------------------

Both builds ran on one machine with one installation of the tools. A build on
another machine, or with other thread counts, was not made. The release 1.0
database cannot be rebuilt exactly, since its tie-cell order was not recorded.
