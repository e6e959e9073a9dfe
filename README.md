# Tamegan-ACQ

Tamegan-ACQ is a Galileo E5 AltBOC acquisition engine for a dual-frequency timing
and space receiver chip. After E1 acquisition has found a satellite, it captures up
to 65,536 complex 2-bit samples at 62 Msps and confirms the E5 signal by a parallel
code-phase search over 512 lags (84.5 chips), one pass for each of up to eight
Doppler bins, with 1,024-point transforms in two butterfly units and a 24-bit
coherent accumulator. It is a flat block on IHP SG13G2 at 85 MHz, with 33,602
logic cells in release 1.1's synthesis and eight SRAM macros.

![routed layout](runs/eco1.png)

The picture is the final database of release 1.2 (run record `runs/eco1.rst`),
with the 30 cells that ECO 1 added marked by squares: snapshot and code memories
in the north row, the accumulator and one work bank of each butterfly unit in the
middle row, the other work banks in the south row, and the logic in the two
channels between them.

## Releases

| Release | Commit | What it is | Final checksums (SHA-256) | Rebuild |
| --- | --- | --- | --- | --- |
| 1.2 | c690892 | ECO 1 on the release 1.1 database: `STATUS` bit 8 `ACC_SATURATED` (a write of the coherent accumulator was clipped to 24 bits) and bit 9 `INVERSE_CLIPPED` (the inverse transform clipped a value to 12 bits), 30 cells added, nothing moved | DEF `5c109ec80d04892e3ce1655c7bc55afe1248fad446ceadc93b58c0b92ab2149e`, database file `9b1b11c6a9c2615eb4b9fe1a7e7d24e51d22a44d1ef85aeba46a4849bd3c4e91`, GDS `8834117e059d4c5609766f96fd6846aced3f46432269b57ad27ff4f2a7164f45`; every stage in `runs/eco1_checksums.txt` | checkout of c690892, `make signoff RELEASE=1` (builds release 1.1, then the ECO) |
| 1.1 | fe78216 | the base build: frozen RTL, scan, clock tree, routing and the routed repair stage | DEF `a14c14c000e82ffd71b6feaccb7649fbb99408156a3562d9f53dcce3bb1a5d34`, database file `74997b6b48ffa80f1cdaf729ea1fead6731a63e597dca59d4d50857e963cf190`, GDS `a83d3d95e2f4d17f33486a4e555d759370eaae64209185b36d73ab37a159fb7a`; every stage in `runs/release_checksums.txt` | checkout of fe78216, `make signoff RELEASE=1` |

The DEF is the final database written by `write_def`; the GDS digest is taken
with the dates of its BGNLIB and BGNSTR records cleared. Release 1.0 (81b0f67)
did not repeat: its scan stage removed tie cells in the order of their memory
addresses, which changed the ids of later cells and with them the detailed
routing.

**Neither release is signed off.** Release 1.2's release run (run G,
`runs/release_1.2.rst`) was `make signoff RELEASE=1` from a clean checkout with
an empty build folder: the release 1.1 database in 2 hours, equal to its
checksums at every stage, ECO 1 in 42 minutes, equal to the ECO's checksums at
every stage, both sign-off configurations side by side in 44 minutes, and the 18
project checks in 26 minutes, all passed. With the release bars the ECO
configuration passed 30 checks and failed one, the mutant score over all
modules (24 of 30 against a bar of 26), and the release 1.1 configuration passed
29 and failed the same item. The first sign-off of the ECO configuration (run E
in `runs/eco1.rst`) also passed [frozen] (no release cell moved or removed,
pins, outline and clock tree kept) and the ECO's goals (30 cells added, at most
60; 0 removed; 0 moved; 182 nets rerouted, at most 376). The integration notes
(`doc/integration.rst`, section Release 1.2: ECO 1) give the new bits and what
changed in the views.

One step of the tools does not repeat byte for byte: antenna repair runs pin
access on its new diodes in parallel, and their access points are numbered in an
order that changes from run to run. The antenna stage's database file therefore
differs between builds (653 bytes in builds B and C), while its DEF and every
later database are equal. The checksums compare that stage by its DEF alone.

## Current sources

The sources at the head of `main` are ahead of release 1.2 and are not built as
a release. They carry ECO 1's function in the RTL, model, test vectors,
testbench, constraints and documents, so `make signoff` at the head builds a new
base database of release 1.2's function from synthesis on, in which the clipping
bits are placed, routed and stitched into the scan chains like the rest of the
logic. No layout of these sources has been signed off, and no record of their
stage checksums exists yet: `make signoff` writes them
(`build/backend/reports/checksums.txt`) for the next release to record, and
`make check-checksums CHECKSUM_RECORD=FILE` compares a build with such a record.
ECO 1's own build (its patches, make rules, netlist patch and stage scripts, and
the ECO configuration of the sign-off command) is in the history at c690892 and
not at the head. The timing models written at the head state the die area as
the block's area, where those of releases 1.1 and 1.2 state the tool's cell
total (`doc/integration.rst`, section Release 1.2: ECO 1).

The landing checks pass on these sources. Their placed timing (setup +1.598 ns
at the slow corner after placement) and scan chains are in
`runs/merged_sources.rst`. Release 1.2's standard-cell power by clock-tree
group, the starting figures for the next base, is in
`runs/idle_power_groups.rst`: at idle the balancing chains at the two tree
roots, the ungated register trees and the delay buffers ahead of the clock gates
draw 1.755 mW of the 2.762 mW.

## Targets

The table is release 1.2's, from its release run (run G,
`runs/release_1.2.rst`), whose figures equal those of the first sign-off of the
ECO configuration and the project's checks on the ECO database (run E,
`runs/eco1.rst`). Where release 1.1's figure differs, it follows in brackets
(release run, `runs/release_1.1.rst`). No figure here is of the current sources.
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V,
-40 C), with 5% OCV, the specification's uncertainty, propagated clocks and
extracted parasitics, unless stated.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 85 MHz, 11.764 ns | met, worst setup +0.445 ns, from the accumulator to the new `ACC_SATURATED` flip-flop (+1.328) | sign-off |
| Control clock | 40 MHz | met | sign-off |
| Hold | met at every corner | met, worst +0.053 ns at the fast corner (+0.049) | sign-off |
| Scan shift at 25 MHz, 8 chains | met | met; 7 clk chains of 585 or 586 flip-flops, 1 ctl_clk chain of 651, flush passes through all 8; the 7 flip-flops added by ECO 1 are on no chain | sign-off, scan checks |
| Clock pin slew | at most 150 ps at the typical corner | 93.8 ps at `u_replica.load_pending` | sign-off |
| Cycles per segment | at most 7,900 | 7,794 on the patched RTL and on the final netlist (`FIGURE segment_cycles`, workload run) | sign-off bench and idle power check |
| Idle power | at most 15% of full load | 8.1% (2.762 mW against 34.223 mW, standard cells; 8.0%); SRAMs 13.46 mW at full load, reported apart | idle power check |
| Static IR drop | 3% per rail, block and chip together | 0.10% VDD, 0.07% VSS fed over all TopMetal2 straps; 0.31% and 0.27% fed at the strap ends only, against the block's 0.5% | sign-off, edge drop check |
| Standard cells | about 31,000 | 33,602 logic cells in release 1.1's synthesis (8% over) and 30 added by ECO 1; 44,633 placed cells at the end (44,601) | sign-off, ECO patch report |
| Starting utilization | 52% | 52.05% | floorplan of release 1.1 |
| Outline | rectangle near 1.5:1 | 2814.72 x 1874.88 um (5.277 mm2), 1.501:1, unchanged by the ECO | sign-off |
| DRC, LVS, antennas | clean | clean (862 rules of the kit's deck in run E, 590 with the release bars in run G; 191,727 instances compared); density not checked and no metal fill; the SRAM interiors, which are the kit's, not checked | sign-off |
| Line and branch coverage | 90% each | 99.9% and 99.5% of the patched RTL | sign-off |
| Mutants caught | 85% of all, 70% of control | 80.0% (24 of 30), **missed**, and 75% (15 of 20) | sign-off |
| Hand-off views | GDS, LEF, slow and fast Liberty, netlist, SDC of both modes, SPEF | built from the ECO database; read back with no warning; models within 2 ps of flat timing at the ports | view checks |

The sign-off command's own count of logic cells for the ECO configuration,
33,475, is of the synthesis of the patched RTL, which the equivalence check
compares with the layout but which is not the netlist in it: the layout holds
release 1.1's netlist and the 30 patch cells.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface manual, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-true reference model in Python and its tests |
| `tests/cases/` | testbench vectors generated by the model |
| `tb/` | self-checking top-level testbench and unit benches |
| `flow/` | synthesis configuration, constraints by mode and the flow's Tcl stages |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off: only its verdict SIGNOFF PASS signs the design off. It also needs
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3
with numpy, and pytest, which `.ci/run` installs when it is missing.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs: model tests, unit benches, the four-state check of the RTL, lock, design, bench, coverage and mutants, the flow through placement with its floorplan check, scan stitching with its check (and the check seen failing on mixed chains), and the early sign-off run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement |
| `make views` | scan stitching, clock tree, routing, the routed repair stage (`flow/eco.tcl`), fill, GDS and the hand-off views (LEF, Liberty, netlist, SDC of both modes, SPEF) |
| `make signoff` | every stage to GDS and the views, the sign-off command (`RELEASE=1` applies the release bars), then the project's checks on the final database: scan chains, scan flush, four-state check and idle power ratio on the final netlist, the views read back (and a damaged copy seen failing), the timing models against flat timing, the drop with the grid fed at its strap ends, and the stage checksums, written for the run record (and a damaged copy seen failing in the comparison) |
| `make check-checksums CHECKSUM_RECORD=FILE` | compares the build's stage checksums with a record of an earlier build of the same sources |
| `make power-groups` | standard-cell power of the final netlist by clock-tree group, in the idle and full-load windows of the idle power check, and what the balancing chain at each tree's root lines up (`runs/idle_power_groups.rst`); it expects such a chain, as release 1.2's trees have |
| `make unit` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
