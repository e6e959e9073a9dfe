# Tamegan-ACQ

Tamegan-ACQ is a Galileo E5 AltBOC acquisition engine for a dual-frequency timing
and space receiver chip. After E1 acquisition has found a satellite, it captures up
to 65,536 complex 2-bit samples at 62 Msps and confirms the E5 signal by a parallel
code-phase search over 512 lags (84.5 chips), one pass for each of up to eight
Doppler bins, with 1,024-point transforms in two butterfly units and a 24-bit
coherent accumulator. It is a flat block on IHP SG13G2 at 85 MHz, with 33,602
logic cells after synthesis and eight SRAM macros.

![routed layout](runs/release_1.1.png)

The picture is the final database of release 1.1 (run record
`runs/release_1.1.rst`): snapshot and code memories in the north row, the
accumulator and one work bank of each butterfly unit in the middle row, the other
work banks in the south row, and the logic in the two channels between them.

## Release 1.1

Release 1.1 is commit fe78216. `make signoff RELEASE=1` builds every stage to GDS
and the hand-off views, runs the sign-off command with the release bars, and runs
the project's own checks, including a comparison of every stage's database with
the release's checksums in `runs/release_checksums.txt`. The hand-off views and
their use are described in `doc/integration.rst`.

**The block is not signed off.** The release run of the sign-off command ended
SIGNOFF FAIL with 29 checks passed and one failed: the mutant score of the draw
over all modules, 24 of 30 caught against a bar of 26. It is the one open item in
`signoff/pending`. Each of the six survivors was given three attempts at the
ports, and the pending row says what each attempt drove and why no port shows the
change. The command's proofs stop on their CPU limit for every survivor. Every
other check of the command passes, and so do all of the project's own checks on
the final database and netlist.

The build repeats exactly. Two builds from clean checkouts, and the release run
after them, gave the same database at every stage (run records
`runs/repeatable_build.rst` and `runs/release_1.1.rst`). Release 1.0 did not:
its scan stage removed tie cells in the order of their memory addresses, which
changed the ids of later cells and with them the detailed routing. The checksums
of the release database are:

| Item | SHA-256 |
| --- | --- |
| final database as DEF (`write_def`) | `a14c14c000e82ffd71b6feaccb7649fbb99408156a3562d9f53dcce3bb1a5d34` |
| final database file (`6_final.odb`) | `74997b6b48ffa80f1cdaf729ea1fead6731a63e597dca59d4d50857e963cf190` |
| GDS with the dates of its BGNLIB and BGNSTR records cleared | `a83d3d95e2f4d17f33486a4e555d759370eaae64209185b36d73ab37a159fb7a` |

One step of the tools does not repeat byte for byte: antenna repair runs pin
access on its new diodes in parallel, and their access points are numbered in an
order that changes from run to run. The antenna stage's database file therefore
differs between builds (653 bytes in builds B and C), while its DEF and every
later database are equal. The checksums compare that stage by its DEF alone.

The release run, from a clean checkout into an empty build folder, reached the
GDS in 2 hours 6 minutes (synthesis and placement on 8 threads, the back end on
4), and the sign-off command took 40 minutes more on 8 threads.

## Targets

Setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V,
-40 C), with 5% OCV, the specification's uncertainty, propagated clocks and
extracted parasitics, unless stated. All figures are from the release run of
release 1.1 (`runs/release_1.1.rst`). The logic cell count is the sign-off
command's count of the synthesized netlist with buffers and tie cells left out
(43,650 cells in all). The floorplan stage removes the buffers of the technology
mapper.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 85 MHz, 11.764 ns | met, worst setup +1.328 ns | sign-off |
| Control clock | 40 MHz | met | sign-off |
| Hold | met at every corner | met, worst +0.049 ns at the fast corner | sign-off |
| Scan shift at 25 MHz, 8 chains | met | met; 7 clk chains of 585 or 586 flip-flops, 1 ctl_clk chain of 651, flush passes through all 8 | sign-off, scan checks |
| Clock pin slew | at most 150 ps at the typical corner | 93.8 ps at `u_replica.load_pending` | sign-off |
| Cycles per segment | at most 7,900 | 7,794 on the RTL and on the final netlist (`FIGURE segment_cycles`, workload run) | sign-off bench and gate simulation |
| Idle power | at most 15% of full load | 8.0% (2.740 mW against 34.183 mW, standard cells); the clock network is 73% of the idle figure; SRAMs 13.46 mW at full load, reported apart | idle power check |
| Static IR drop | 3% per rail, block and chip together | 0.10% VDD, 0.07% VSS fed over all TopMetal2 straps; 0.31% and 0.27% fed at the strap ends only, against the block's 0.5% | sign-off, edge drop check |
| Standard cells | about 31,000 | 33,602 logic cells after synthesis (8% over), 44,601 placed cells at the end | sign-off |
| Starting utilization | 52% | 52.05% | floorplan |
| Outline | rectangle near 1.5:1 | 2814.72 x 1874.88 um (5.277 mm2), 1.501:1 | sign-off |
| DRC, LVS, antennas | clean | clean (590 rules of the kit's deck in the release run, 862 in the closure run of release 1.0; 191,728 instances compared); density not checked and no metal fill; the SRAM interiors, which are the kit's, not checked | sign-off |
| Line and branch coverage | 90% each | 99.9% and 99.5% | sign-off |
| Mutants caught | 85% of all, 70% of control | 80.0% (24 of 30), **missed**, and 75% (15 of 20) | sign-off |
| Hand-off views | GDS, LEF, slow and fast Liberty, netlist, SDC of both modes, SPEF | built; read back with no warning; models within 3 ps of flat timing at the ports | view checks |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface manual, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-true reference model in Python and its tests |
| `tests/cases/` | testbench vectors generated by the model |
| `tb/` | self-checking top-level testbench and unit benches |
| `flow/` | synthesis configuration, constraints by mode and the flow's Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off: only its verdict SIGNOFF PASS signs the design off. It also needs
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3 with numpy,
and pytest, which `.ci/run` installs when it is missing.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs: model tests, unit benches, the four-state check of the RTL, lock, design, bench, coverage and mutants, the flow through placement with its floorplan check, scan stitching with its check (and the check seen failing on mixed chains), and the early sign-off run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement |
| `make views` | scan stitching, clock tree, routing, the ECO repair on the routed database, fill, GDS and the hand-off views (LEF, Liberty, netlist, SDC of both modes, SPEF) |
| `make signoff` | every stage to GDS and the views, the whole sign-off run (`RELEASE=1` applies the release bars), then the project's checks: scan chains, scan flush, four-state check and idle power ratio on the final netlist, the views read back (and a damaged copy seen failing), the timing models against flat timing, the drop with the grid fed at its strap ends, and every stage's checksums against the release's record (and a damaged record seen failing) |
| `make eco1-source` | applies the patches of ECO 1 (STATUS bits 8 and 9) to a copy of the sources under `build/eco1/source` |
| `make eco1` | synthesizes the patched RTL, checks the release database against its checksums, and runs the ECO's stages on it to GDS and views; run once on the release 1.1 database with a partial sign-off (`runs/eco1.rst`), and not part of `make signoff` yet |
| `make unit` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
