# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 014](runs/014-fwd_top-route.png)

## Targets and results

The figures come from run 014 (`runs/014-derived-die-release.rst`), one `make signoff` from a clean checkout of commit `3808b26` with an empty build folder, the release run of release 1.1: sign-off figures from each level's whole sign-off run, the flat and clock-tree figures from `make measure` on sign-off's extraction. Figures that rest on the SRAMs' typical-only views are estimates. **Both levels are signed off** (SIGNOFF PASS), and every project check passed.

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS (28 checks); fwd_top: SIGNOFF PASS (29 checks) | `signoff run`, run 014 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +30.4 ps setup (SS), +5.3 ps hold (shift, FF); fwd_top +84.5 ps setup (SS), +2.3 ps hold (FF); fwd_top shift hold +16.4 ps (SS), +17.3 ps (TT), +9.5 ps (FF) | sign-off, run 014 |
| flat timing across the hierarchy | no miss | func: +48.7 ps setup (SS), +16.3 ps (SS) and +3.0 ps (FF) hold; shift: +151.3 ps setup, +18.1 ps (SS) and +7.4 ps (FF) hold | `make measure`, run 014 |
| PCS input and output delay | 830 ps of 1,280 | met at the top, counted from the top's PCS registers | sign-off, run 014 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 014 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 10.3 ps (SS) and 9.0 ps (FF) in each partition, 58.9 ps (SS) and 25.7 ps (FF) over 61,299 registers of both levels | `make measure`, run 014 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 284.5 ps latest in a partition, 575.1 ps latest from the top pin (SS) | `make measure`, run 014 |
| clock latency at the ports | handed over for the PHY, the fabric and the tester | per clock and corner in `doc/integration.rst` | sign-off, run 014 |
| scheduled offsets | at most 120 ps, built within 20 ps | five groups at 0 ps, built within 1.3 ps; every group has at least 84.5 ps of routed slack at SS | `make measure`, `scripts/group_slack.py`, run 014 |
| hold buffers | under 7% of cell area at FF | fwd_port 3.54%, fwd_top 5.39% (4.98% in release 1.0) | `make measure`, run 014 |
| SLVT cells | at most 35% | fwd_port 0.63%, fwd_top 6.51% | `make measure`, run 014 |
| partition utilization | 62% | 62.4% | `make measure`, run 014 |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.37% on VDD and 0.32% on VSS; fwd_top 1.48% on VDD and 1.54% on VSS, with the partitions' power drawn through the top's grid | sign-off, run 014 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, run 014 |
| scan | every chain shifts | 8 chains in each partition and 24 at the top shift in simulation | `make measure`, run 014 |
| four-state reset | no control output unknown after reset | every control output known | `make measure`, run 014 |
| throughput | 1 flit per core cycle per port (0.995) | 1.000 | bench run `saturation` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 100% and 100%, 29 of 30 and 19 of 20; fwd_top 99.6% and 99.7%, 30 of 30 and 20 of 20 | sign-off, run 014 |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback (partition unit test); each part held by bound checkers | run 004 |
| cells | about 340,000 placed | 81,009 at the top and 38,933 in each partition after routing, 392,473 in all | run 014 |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equivalence`, sign-off |
| top's die area | at most 209,428 um2, the outline at RTL freeze | 166,154 um2 (351.648 x 472.500 um), derived from the top's parts; release 1.0 had 209,427 um2 | sign-off, run 014 |
| top's sign-off run | within a session's landing window | 10,608 s (2 h 57 min) with both constraint audits side by side; run 013 took 8,163 s | run 014 |

The outline at 62% partition utilization: the partition's die is 79.056 x 157.680 um (12,466 um2). The top's die is derived from its parts (`doc/spec.rst`, section Top outline): 351.648 x 472.500 um (166,154 um2), 20.7% less than release 1.0's 410.400 x 510.300 um (209,427 um2). The RTL is frozen (`doc/spec.rst`, section RTL freeze).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, all passing in both simulators, at `FLIT_W` 192, 256, 384 and 448, and from random start states); the frozen RTL with bound checkers; constraints for the `func` and `shift` modes at both levels, where in shift only the scan ports are timed against scan_clk, since the PHY and the fabric never see it; the flow from synthesis through scan insertion, clock trees, routing, the shift-hold ECO, GDS and the partition's timing views; the whole sign-off run of both levels, which passes; `make handoff`, which writes the views, constraints, manifest and hold-cell report for chip integration; and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's checks, and passed in runs 013 and 014.

Closed in run 014 (release 1.1):

- The top is signed off on the die derived from its parts, 351.648 x 472.500 um, 20.7% smaller than release 1.0's, with 6.7% less wire and the same power and drop (`runs/014-derived-die-release.rst`).
- Each stage of the top reads its constraints again once it has wires. Read at loading, the PCS transmit outputs took a late port's register as the reference of their budget, and hold repair padded the outputs of the others: 6.8% hold cells on the derived die before the fix.
- The tree stage brings every partition's scan_clk pin to the latest one before the top's root muxes are matched to their lag. The trunk reached the west partitions some 20 ps before the east ones, and the eco stage padded 32 spine inputs; now it pads none.

Closed in runs 010 to 013:

- The top's shift hold into the partitions' spine inputs (-45.9 ps at SS in run 012) is closed at its cause. Each partition's scan_clk port now drives its root muxes from a root buffer of its own, matched to their functional inputs, and the top's root muxes take scan_clk later by the partitions' lag. What the placement estimate leaves, a new layout stage, `eco`, closes on the routed top: it times shift at the partitions' inputs with their shift views, which the route stage cannot load beside the functional ones, and puts hold cells in front of any input under 10 ps. In run 013 it put in four cells, and shift hold is +9.1 ps at SS in sign-off and +9.0 ps in the flat run (`runs/013-shift-eco-release.rst`).
- The constraint audits were not the cause of the top's six-hour sign-off run. Its database was: 2.4 million fillers made it 656 MB, and sign-off ran its sessions on it one at a time. The rows are now filled with decaps first, and the top's whole run takes 2 h 16 min (`runs/010-shift-ports-fill.rst`, `runs/012-release-signoff.rst`).
- The skew table gives routed slack and built offsets for five groups, the table read and the spine crossbar among them.
- The bench catches every mutant at the top and all but two in the partition, one argued equivalent and one that the specification does not pin to a cycle (`runs/011-bench-mutants.rst`).
- The top's hold cells come out at 4.98% where they reached 9.38%, because the levels' core_clk trees are balanced where hold repair reads them (`runs/012-release-signoff.rst`).

Open, in `signoff/pending`:

- The router's own count of 40 unconstrained endpoints at the top. Each is an asynchronous input bounded by `set_max_delay` alone, which sign-off's constrained check accepts, or an AHB input that nothing reads; a clocked launch would need a hold check that these inputs cannot have (`runs/010-shift-ports-fill.rst`). `make signoff` does not run this count; `make test` does, and lists it as open.

Known weaknesses: the top's PCS transmit outputs take 2,675 hold cells where release 1.0 took 14, since each output's budget counts from one register of one port and the ports' transmit trees read up to 35 ps apart on the global routes, where hold repair runs (`runs/014-derived-die-release.rst`); the partition's mutant of the transmit reset synchronizer's first stage left out of reset survives sign-off's mutant check, since the partition's ports show it only as a release one clock edge earlier, which the specification pins to no cycle count (`runs/011-bench-mutants.rst`); a bound checker added after the release catches it in RTL simulation, but cannot reach sign-off's flattened netlist (`runs/013-shift-eco-release.rst`); the SRAMs have typical-only timing views, so paths that start or end at an SRAM, and the SRAMs' power, are estimates.

## Release

Release 1.1 is commit `3808b26`, tagged `v1.1`: release 1.0's design on the top's die derived from its parts, 351.648 x 472.500 um (166,154 um2) where 1.0 had 410.400 x 510.300 um (209,427 um2). The RTL and the partition are unchanged; the partition's layout and views are bit for bit 1.0's. The top's flow reads its constraints again once each stage has wires, and balances its scan_clk trunk at the partitions' pins. What was run: `make signoff` from a clean checkout of that commit with an empty build folder (run 014): both levels built, the sign-off command's whole run on each (SIGNOFF PASS at both), the scheduled groups' routed slack, the hand-off with its read-back, and every check of `make measure`, all passing. A CI dry run (`make test`, 12 of 12) passed on commit `09e40bf`, which adds two record helpers to `3808b26`. Later commits change only `doc/`, `runs/`, this README and two figures in a comment of `flow/fwd_top.cfg.tcl`, which no stage reads.

Release 1.0 is commit `31e4d96`, tagged `v1.0`, on the 410.400 x 510.300 um die (run 013). It holds the RTL, the bench, the constraints of both modes, the flow from synthesis to GDS and the hand-off (`make handoff`: GDS, LEF, Liberty, netlists, parasitics and resolved constraints of both levels, the hold-cell report and a manifest), with the integration notes in `doc/integration.rst` and the skew table in `doc/skew.rst`; release 1.1 keeps all of these. It was signed off by `make signoff` from a clean checkout of that commit (run 013), and its hand-off stays what its tag builds.

Both releases leave open: timing at chip level with the PHY's, the fabric's and the tester's clocks, which the integration notes hand over; timing of the SRAMs on anything but their typical-only views; and the router's unconstrained-endpoint count above.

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
