# Tamegan-ACQ

Tamegan-ACQ is a Galileo E5 AltBOC acquisition engine for a dual-frequency timing
and space receiver chip. After E1 acquisition has found a satellite, it captures up
to 65,536 complex 2-bit samples at 62 Msps and confirms the E5 signal by a parallel
code-phase search over 512 lags (84.5 chips), one pass for each of up to eight
Doppler bins, with 1,024-point transforms in two butterfly units and a 24-bit
coherent accumulator. It is a flat block on IHP SG13G2 at 85 MHz, with 33,353
logic cells in release 2.1's synthesis and eight SRAM macros.

![routed layout](runs/release_2.1.png)

The picture is the final database of release 2.1 (run record
`runs/release_2.1.rst`, build S4, equal to the release build by checksum), with
the 81 spare cell groups marked by cyan squares and the 63 buffers of the clock
spines, taps and local trees by magenta ones: snapshot and code memories in the north row,
the accumulator and one work bank of each butterfly unit in the middle row, the
other work banks in the south row, and the logic in the two channels between
them. The clock pins are on the north edge above the gap between SNAP1 and CODE.

## Releases

| Release | Commit | What it is | Final checksums (SHA-256) | Rebuild |
| --- | --- | --- | --- | --- |
| 2.1 | 68016b4 (sources of 0a56b66, flow of 4ea7084) | a new base of release 2.0's sources in which the busy bits of `STATUS` fall four clk cycles after the result bit of the same end, from synthesis to GDS with release 2.0's flow, outline, pins, macro places and spare grid; the routed repair also sizes up the drivers of an SRAM input over its slew limit | DEF `e99bffac03361e539aa7f8fed6da2259d283e7af6f3450353af7f314c9187192`, database file `9b5a41dc18fe87c6b07d12ece0e569a1670c6ba28f55b1368c2e71809fdcb3d0`, GDS `780fdfc0da6c0e8f349eda60edf22178fef1eb7481dece26b4c668ebd08b9f72`; every stage in `runs/release_2.1_checksums.txt` | checkout of 68016b4, `make signoff RELEASE=1` |
| 2.0 (superseded) | 3bb026e (flow of 93d2ea6) | a new base of the sources with ECO 1's function, from synthesis to GDS: 810 spare cells, clock trees built as spines to regional taps with no root chain and local trees built by position for the ungated flip-flops, release 1.2's outline, pins and macro places | DEF `c0e27efbe29e84b98d31cc5f4aec5f7b7a444284c5a96944502a540744f686a8`, database file `e39e99658c6bb15dc537585548ce3f4be0e6bc5e70989a9aca70d4da5215d4de`, GDS `4dce27f44c3014239998d9907a25de92780b5adf8134002f2c8c8e64c6fc597f`; every stage in `runs/release_2.0_local_trees_checksums.txt` | checkout of 3bb026e, `make signoff RELEASE=1` |
| 2.0, first release run (superseded) | e00aaf9 (flow of a6a7198) | the same base with the tree builder's H-trees for the ungated flip-flops, which missed the idle goal (1.800 mW); a new base of the sources with ECO 1's function, from synthesis to GDS: 810 spare cells, clock trees built as spines to regional taps with no root chain, release 1.2's outline, pins and macro places | DEF `3fe88f678c2aa1c1a308fd61571634eeafbbbf51f0289ccdb36d7e97452f35bc`, database file `f1deff1c1105f2f8f7a91a47f72fce9d248c9ec0395a586376ad4120ec22bd8f`, GDS `f7bc0160e8ab052c0c8c1e5a24cc3d5536a81091cbc5d1a076b763e77fd2b632`; every stage in `runs/release_2.0_checksums.txt` | checkout of e00aaf9, `make signoff RELEASE=1` |
| 1.2 | c690892 | ECO 1 on the release 1.1 database: `STATUS` bit 8 `ACC_SATURATED` (a write of the coherent accumulator was clipped to 24 bits) and bit 9 `INVERSE_CLIPPED` (the inverse transform clipped a value to 12 bits), 30 cells added, nothing moved | DEF `5c109ec80d04892e3ce1655c7bc55afe1248fad446ceadc93b58c0b92ab2149e`, database file `9b1b11c6a9c2615eb4b9fe1a7e7d24e51d22a44d1ef85aeba46a4849bd3c4e91`, GDS `8834117e059d4c5609766f96fd6846aced3f46432269b57ad27ff4f2a7164f45`; every stage in `runs/eco1_checksums.txt` | checkout of c690892, `make signoff RELEASE=1` (builds release 1.1, then the ECO) |
| 1.1 | fe78216 | the base build: frozen RTL, scan, clock tree, routing and the routed repair stage | DEF `a14c14c000e82ffd71b6feaccb7649fbb99408156a3562d9f53dcce3bb1a5d34`, database file `74997b6b48ffa80f1cdaf729ea1fead6731a63e597dca59d4d50857e963cf190`, GDS `a83d3d95e2f4d17f33486a4e555d759370eaae64209185b36d73ab37a159fb7a`; every stage in `runs/release_checksums.txt` | checkout of fe78216, `make signoff RELEASE=1` |

The DEF is the final database written by `write_def`; the GDS digest is taken
with the dates of its BGNLIB and BGNSTR records cleared. Release 1.0 (81b0f67)
did not repeat: its scan stage removed tie cells in the order of their memory
addresses, which changed the ids of later cells and with them the detailed
routing.

**No release is signed off.** Release 2.1's release run (`runs/release_2.1.rst`)
began with two clean checkouts of 0a56b66 with empty build folders (builds R4
and S4), each at the views in about 61 minutes. Its first sign-off run (45044ac)
failed the electrical check on one SRAM input, SNAP0's `A_REN` at 0.684 ns
against its 0.595 ns slew limit, besides the mutant score. The routed repair
now sizes up the drivers of such a pin (4ea7084), the routed repair and later
stages ran again on both builds, the record was renewed, and `make signoff
RELEASE=1` ran on R4 at 68016b4 with no stage run again. The sign-off command
with the release bars passed 29 checks and failed one, the mutant score over all
modules (23 of 30 against a bar of 26): SIGNOFF FAIL. Of the 18 steps that `make
signoff` runs after the views, 17 passed, the idle power check with the
release's goal among them (1.355 mW against 1.4 mW); the other is that sign-off
run, whose failed item is listed in `signoff/pending`. Builds R4 and S4 are equal
at every stage, as DEF and as database file, and in the GDS. The integration
notes (`doc/integration.rst`, section Release 2.1) give what changed for the
chip and for firmware.

Release 2.0's release run (`runs/release_2.0_local_trees.rst`, 3bb026e on a
clean build of 93d2ea6) read 1.341 mW idle and failed only the mutant score (24
of 30); its first release run (`runs/release_2.0.rst`) had the tree builder's
H-trees under the ungated flip-flops and missed the release's idle goal (1.800
mW against 1.4 mW). Release 2.1 supersedes both. Release 1.2's release run (run
G, `runs/release_1.2.rst`) passed 30 checks of the ECO configuration with the
release bars and failed the mutant score over all modules (24 of 30 against a
bar of 26); release 1.1 failed the same item (`runs/release_1.1.rst`). The
integration notes (section Release 1.2: ECO 1) give the clipping bits and what
changed in its views. ECO 1's scripts, patches and sign-off configuration
(`eco/`, `signoff/tamegan_acq_eco1.toml` and its limits) are kept in the tree as
they run at c690892; the Makefile of later commits does not include them, so
they are outside the build and CI.

Two steps of the tools have not repeated byte for byte. In release 1.1, antenna
repair numbered the access points of its new diodes in an order that changed
from run to run, so the antenna stage's database file differed between builds
(653 bytes) while its DEF and every later database were equal, and the
checksums compare that stage by its DEF alone. In release 2.0's first run the
repaired global route's database file differed in the same way (24 bytes); in
its second run and in release 2.1 both builds were equal at every stage.

## Current sources

The head of `main` is release 2.1's flow, sources and layout with its records,
and a top-level testbench whose `busy` test also sweeps `START` and `ARM`
requests across the end of a run and of a capture, so that refused commands
execute between the result bit and the fall of the busy bit
(`runs/function_checks_2.1.rst`). The testbench is not part of the views, and
the RTL, constraints and layout are release 2.1's. Its one open item in
`signoff/pending` is the mutant score over all modules: 24 of 30 against a bar
of 26 in the sign-off command's function checks (`make function` at 48e70fc),
with 16 of 20 in control logic. The six survivors are those of earlier
releases, each tried three times at the ports.

Release 2.1 meets the idle goal of release 2.0: idle standard-cell power 1.355 mW
at the typical corner against the goal of 1.4 mW (release 2.0: 1.341 mW; release
1.2: 2.762 mW), full load 33.210 mW against 34.22 mW. The eight flip-flops of the
`STATUS` ordering are on the ungated clock, and the 86 flip-flops that the
specification lists as free to move under a gate stay ungated.

A metal-only change of release 2.1 cannot add a register, since its spare groups
hold no flip-flops. The trial in `runs/spare_flop_trial.rst` showed that spare
scan flip-flops on gated trees pass the checks that the specification names, so
a later base can hold them.

## Targets

The table is release 2.1's, from its release run (`runs/release_2.1.rst`), with
release 2.0's figure in brackets where it differs
(`runs/release_2.0_local_trees.rst`). Setup is at the slow corner (1.08 V, 125 C)
and hold at the fast corner (1.32 V, -40 C), with 5% OCV, the specification's
uncertainty, propagated clocks and extracted parasitics, unless stated.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 85 MHz, 11.764 ns | met, worst setup +0.956 ns, `u_product.first` to `u_bridge.acc_saturated` (+0.612) | sign-off |
| Control clock | 40 MHz | met | sign-off |
| Hold | met at every corner | met, worst +0.037 ns at the fast corner, `smp_data[2]` to `u_capture.beat[2]` (+0.050, into the ACC macro's `A_DIN[13]`) | sign-off |
| Scan shift at 25 MHz, 8 chains | met | met; 7 clk chains of 586 or 587 flip-flops and 1 ctl_clk chain of 655 (585 or 586 and 655); flush passes through all 8 | sign-off, scan checks |
| Clock pin slew | at most 150 ps at the typical corner | 96.2 ps at `u_replica.load_pending` (108.2) | sign-off |
| Port registers near the mean clock arrival | 0.5 ns on clk, 0.75 ns on ctl_clk | 0.248 and 0.401 ns at slow (0.102 and 0.479) | sign-off |
| SRAM pin slew | the kit's limit, 0.595 ns at slow | 0.561 ns at ACC's `A_ADDR[0]`, after the routed repair sized up the drivers of SNAP0's `A_REN` (0.684 ns in the first sign-off run) | sign-off |
| Cycles per segment | at most 7,900 | 7,794 | sign-off bench |
| `STATUS` at the end of a capture or a run | no word shows a busy bit cleared before the result bit of the same end | busy bits fall four clk cycles after the result bit; unit bench, ends at every ctl_clk phase with the result bit 11 ns late, passes (fails 50 checks on release 2.0's bridge); top-level `busy` test, refused `START` and `ARM` requests swept across the end of a run and of a capture, the busy bit falls after each, passes (`make function` at 48e70fc) | unit bench, sign-off bench |
| Idle power | at most 15% of full load | 4.1% (1.355 mW against 33.210 mW, standard cells; 1.341 against 33.050); SRAMs 13.46 mW at full load, reported apart | idle power check |
| Idle goal of release 2.0 | at most 1.4 mW (aim 1.6 mW) | 1.355 mW (1.341; release 1.2 2.762) | idle power check |
| Full-load goal of release 2.0 | at most 34.22 mW | 33.210 mW (33.050) | idle power check |
| Root chains of the clock trees | none of `sg13g2_buf_16` | none: "clk root chain: none", "ctl_clk root chain: none", 0 of 45 and 0 of 18 always-on buffers are `sg13g2_buf_16` (release 1.2: 20 and 8 cells in a chain) | power groups |
| Static IR drop | 3% per rail, block and chip together | 0.075% VDD, 0.074% VSS fed over all TopMetal2 straps (0.072%, 0.080%); 0.271% VDD and 0.267% VSS fed at the strap ends only (0.273%, 0.269%), against the block's 0.5% | sign-off, edge drop check |
| Standard cells | about 31,000 | 33,353 logic cells in the synthesis (8% over; 33,475); 45,411 placed cells at the end, 810 of them spares (45,650) | sign-off |
| Starting utilization | 52% | 52.03%, spare cells (8,524 um2) apart (52.05%) | floorplan |
| Outline | rectangle near 1.5:1, release 1.2's | 2814.72 x 1874.88 um (5.277 mm2), 1.501:1; outline, pins and macro places equal release 1.2's | sign-off, outline check |
| Spare cells | a group within about 150 um of every logic cell | 81 groups, farthest logic cell 140.9 um | spare check |
| DRC, LVS, antennas | clean | clean (590 rules of the kit's deck; 192,147 instances compared); density not checked and no metal fill; the SRAM interiors, which are the kit's, not checked | sign-off |
| Line and branch coverage | 90% each | 99.9% and 99.5% | sign-off |
| Mutants caught | 85% of all, 70% of control | 80.0% (24 of 30), **missed**, and 80% (16 of 20), with the current testbench (`make function` at 48e70fc); release 2.1's release run, with release 2.1's testbench, 76.7% (23 of 30) | sign-off function checks |
| Hand-off views | GDS, LEF, slow and fast Liberty, netlist, SDC of both modes, SPEF, spare list | built from the release database; read back with no warning; models within 3 ps of flat timing at the ports | view checks |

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
| `eco/` | ECO 1's build, as it runs at c690892 (outside the build and CI of later commits) |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off: only its verdict SIGNOFF PASS signs the design off. It also needs
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3
with numpy, and pytest, which `.ci/run` installs when it is missing.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs: model tests, unit benches, the four-state check of the RTL, lock, design, bench, coverage and mutants, the flow through placement with its floorplan check, scan stitching with its check (and the check seen failing on mixed chains), the spare check of the placed database, the early sign-off run, and the placed outline, pins and macros against release 1.2's (and the comparison seen failing) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement |
| `make views` | scan stitching, clock tree, routing, the routed repair stage (`flow/eco.tcl`), fill, GDS and the hand-off views (LEF, Liberty, netlist, SDC of both modes, SPEF) |
| `make signoff` | every stage to GDS and the views, the sign-off command (`RELEASE=1` applies the release bars) beside the project's checks on the final database: scan chains, scan flush, four-state check, idle power ratio and idle goal on the final netlist (and the goal seen failing), spare cells, outline and pins against release 1.2, clock insertion, the tree-dependent paths, the views read back (and damaged copies seen failing), the timing models against flat timing, the drop with the grid fed at its strap ends, and the stage checksums, written for the run record (and a damaged copy seen failing in the comparison) |
| `make check-checksums CHECKSUM_RECORD=FILE` | compares the build's stage checksums with a record of an earlier build of the same sources |
| `make power-groups` | standard-cell power of the final netlist by clock-tree group, in the idle and full-load windows of the idle power check, beside release 1.2's record (`runs/idle_power_groups_1.2.txt`), and each tree's root chain if it has one |
| `make clock-insertion` | clock insertion and skew of the final database by clock, tap and gate, at the slow and fast corners |
| `make named-paths` | the paths that depend on the clock tree's shape, in each mode at each corner |
| `make check-spares`, `check-spares-placed` | the spare cells of the final or placed database, and `check-spares-fault` on a copy with a connected spare output |
| `make compare-outline`, `compare-outline-placed` | the views LEF, or the placed database, against release 1.2's outline, pins and macro places, each with a fault target |
| `make unit` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
