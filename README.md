# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 012](runs/012-fwd_top-route.png)

## Targets and results

The figures come from run 012 (`runs/012-release-signoff.rst`), one `make signoff` from a clean checkout of commit `9aaa1e4` with an empty build folder: sign-off figures from each level's whole sign-off run, the flat and clock-tree figures from `make measure` on sign-off's extraction. Figures that rest on the SRAMs' typical-only views are estimates. **The design is not signed off**: the top misses shift hold into the partitions (see Status).

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS; fwd_top: SIGNOFF FAIL, 28 checks passed and slack failed on shift hold (open) | `signoff run`, run 012 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +19.2 ps setup (SS), +8.9 ps hold (FF); fwd_top +72.0 ps setup (SS), +5.5 ps hold (FF); fwd_top shift hold -45.9 ps (SS), -26.4 ps (TT), -21.6 ps (FF) on 19, 14 and 14 spine inputs of the partitions (open) | sign-off, run 012 |
| flat timing across the hierarchy | no miss | func: +46.2 ps setup (SS), +22.8 ps (SS) and +4.3 ps (FF) hold; shift: +160.0 ps setup, -41.1 ps (SS) and -19.6 ps (FF) hold on the same spine inputs (open) | `make measure`, run 012 |
| PCS input and output delay | 830 ps of 1,280 | met at the top, counted from the top's PCS registers | sign-off, run 012 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 012 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 9.7 ps (SS) and 9.8 ps (FF) in each partition, 93.8 ps (SS) and 39.1 ps (FF) over 61,299 registers of both levels | `make measure`, run 012 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 280.8 ps latest in a partition, 620.5 ps latest from the top pin (SS) | `make measure`, run 012 |
| clock latency at the ports | handed over for the PHY, the fabric and the tester | per clock and corner in `doc/integration.rst` | sign-off, run 012 |
| scheduled offsets | at most 120 ps, built within 20 ps | five groups at 0 ps, built within 1.0 ps; every group has at least 72.0 ps of routed slack at SS | `make measure`, `scripts/group_slack.py`, run 012 |
| hold buffers | under 7% of cell area at FF | fwd_port 3.54%, fwd_top 6.58% | `make measure`, run 012 |
| SLVT cells | at most 35% | fwd_port 0.59%, fwd_top 8.99% | `make measure`, run 012 |
| partition utilization | 62% | 62.4% | `make measure`, run 012 |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.34% on VDD and 0.32% on VSS; fwd_top 1.52% on VDD and 1.49% on VSS, with the partitions' power drawn through the top's grid | sign-off, run 012 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, run 012 |
| scan | every chain shifts | 8 chains in each partition and 24 at the top shift in simulation | `make measure`, run 012 |
| four-state reset | no control output unknown after reset | every control output known | `make measure`, run 012 |
| throughput | 1 flit per core cycle per port (0.995) | 1.000 | bench run `saturation` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 100% and 100%, 29 of 30 and 19 of 20; fwd_top 99.6% and 99.7%, 30 of 30 and 20 of 20 | sign-off, run 012 |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback (partition unit test); each part held by bound checkers | run 004 |
| cells | about 340,000 placed | 83,560 at the top and 38,763 in each partition after routing, 393,664 in all | run 012 |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equivalence`, sign-off |
| top's sign-off run | within a session's landing window | 7,882 s (2 h 11 min) with both constraint audits side by side, against 21,714 s in run 008 | run 012 |

The outline at 62% partition utilization: the partition's die is 79.056 x 157.680 um (12,466 um2) and the top's 410.400 x 510.300 um (209,427 um2). A die derived from the top's parts, 351.648 x 472.500 um, routed with less wire and fewer hold cells but missed shift hold at sign-off, so the top keeps its outline (`doc/spec.rst`, section Top outline). The RTL is frozen (`doc/spec.rst`, section RTL freeze).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, all passing in both simulators, at `FLIT_W` 192, 256, 384 and 448, and from random start states); the frozen RTL with bound checkers; constraints for the `func` and `shift` modes at both levels, where in shift only the scan ports are timed against scan_clk, since the PHY and the fabric never see it; the flow from synthesis through scan insertion, clock trees, routing, GDS and the partition's timing views; the partition's whole sign-off run, which passes; `make handoff`, which writes the views, constraints, manifest and hold-cell report for chip integration; and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's checks.

Closed in runs 010 to 012:

- The constraint audits were not the cause of the top's six-hour sign-off run. Its database was: 2.4 million fillers made it 656 MB, and sign-off ran its sessions on it one at a time. The rows are now filled with decaps first, the database is 151 MB, sign-off's sessions run side by side, and the top's whole run takes 2 h 11 min (`runs/010-shift-ports-fill.rst`, `runs/012-release-signoff.rst`).
- The router's 40 unconstrained endpoints are shown to be asynchronous inputs bounded by `set_max_delay` and unread AHB inputs; the row stays in `signoff/pending` with that explanation.
- The skew table gives routed slack and built offsets for five groups, the table read and the spine crossbar among them.
- The bench catches every mutant at the top and all but two in the partition, one argued equivalent and one that the specification does not pin to a cycle (`runs/011-bench-mutants.rst`).
- The top's hold cells come out at 6.58% where they reached 9.38%, because the levels' core_clk trees are now balanced where hold repair reads them (`runs/012-release-signoff.rst`).

Open, in `signoff/pending`:

- The top's shift hold into the partitions' spine inputs: -45.9 ps at SS, -26.4 ps at TT and -21.6 ps at FF in sign-off, -41.1 ps and -19.6 ps in the flat run. The top's core_clk tree is now aimed 60 ps ahead of the partitions', and in shift the top's registers keep that arrival while the partitions' follow their scan_clk pins. The flow's shift scenes cannot see it, since they take the partitions' functional views. Two trials were not taken: the top's scan_clk 60 ps later at its root muxes narrowed the miss to -27.5 ps, and a scan_clk trunk to the partition's root muxes matched to their functional inputs, with the top's muxes matched to the partitions' scan_clk lag, left -13.6 ps on one end at SS, with 4.86% hold cells at the top, by sign-off's slack check alone.
- The router's own count of 40 unconstrained endpoints at the top.

`make signoff` therefore fails, and release 1.0 is not cut.

## Release

Release 1.0 is not cut. It needs one `make signoff` from a clean checkout that passes at both levels with every project check. Run 012 was that run for commit `9aaa1e4`. It missed only the top's shift hold into the partitions, in sign-off and in the flat run; every other sign-off check and project check passed. `make handoff` builds the hand-off of any routed build folder, so the views of run 012 can be made, but they are not a release.

## Using the repository

You need the tools named in `tools/README.rst`, the sign-off command `signoff`, and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`. `build/` is created by make and is never committed.

| Command | What it does |
|---|---|
| `make test` | the landing checks: locked limits, design, bench, mutants and coverage at both levels, unit tests, both levels through routing judged against the open items, equivalence, early sign-off, the floorplan check and the checkers' failing cases |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on the partition and then the top, the scheduled groups' routed slack, the hand-off and the project's measurements |
| `make handoff` | the hand-off folder `build/handoff` from the final layouts: GDS, LEF, Liberty, netlists, parasitics and constraints of both levels, the hold-cell report and a manifest |
| `make bench` | every bench run in the simulator |
| `make bench-widths` | the bench at `FLIT_W` 256, 384 and 448 |
| `make bench-random-start` | the resets run from random start states |
| `make flow-ci` | both levels through detailed routing |
| `make gds` | the final DEF, netlist, GDS and the partition's views |
| `make equivalence` | the routed netlists proved equal to the RTL |
| `make measure` | the project's own measurements of targets that sign-off does not judge |

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | the bench, the reference model and the bound checkers |
| `tests/` | unit tests and the failing inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages and their settings |
| `tools/` | what names the tools: make includes, synthesis script, hooks |
| `scripts/` | the project's own checks and helpers of the flow |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interfaces, review table, skew table, integration notes |
| `runs/` | run table, run records and layout pictures |
