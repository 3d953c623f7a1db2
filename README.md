# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 017](runs/017-fwd_top-route.png)

## Targets and results

The figures come from run 017 (`runs/017-repairs-signoff.rst`), one `make signoff` from a clean checkout of commit `6c7b28e` with an empty build folder, the layout run of the design with its repairs: sign-off figures from each level's whole sign-off run, the flat and clock-tree figures from `make measure` on sign-off's extraction. Figures that rest on the SRAMs' typical-only views are estimates. **The partition is signed off (SIGNOFF PASS); the top is not**: it passed 28 of sign-off's checks, and `sdc` is open on the one item that stands in `signoff/pending` (SIGNOFF OPEN, see Status).

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS (28 checks); fwd_top: SIGNOFF OPEN, 28 checks passed, `sdc` open on `output_delay/func` (listed in `signoff/pending`) | `signoff run`, run 017 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +27.7 ps setup (SS), +3.8 ps hold (shift, FF); fwd_top +84.0 ps setup (SS), +9.2 ps hold (FF); fwd_top shift hold +18.9 ps (SS), +16.6 ps (TT), +6.5 ps (FF) | sign-off, run 017 |
| flat timing across the hierarchy | no miss | func: +83.5 ps setup (SS), +32.6 ps (SS) and +9.6 ps (FF) hold; shift: +246.8 ps setup, +21.3 ps (SS) and +6.6 ps (FF) hold | `make measure`, run 017 |
| PCS input and output delay | 830 ps of 1,280 | met at the partition; at the top the transmit outputs, each counted from its port's own register, fall up to 17.9 ps short of the mean-arrival budget (open, `signoff/pending`) | sign-off, run 017 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 017 |
| power on the saturation workload, TT | at most 534.9 mW | 476.0 mW, of which each partition 45.4 mW and the top's own cells and banks 112.7 mW | sign-off, run 017 |
| hold cells on the PCS transmit outputs | at most 100 | 0 | `make handoff` hold-cell report, run 017 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 19.2 ps (SS) and 10.8 ps (FF) in each partition, 119.7 ps (SS) and 56.0 ps (FF) over 61,851 registers of both levels | `make measure`, run 017 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 303.9 ps latest in a partition, 634.3 ps latest from the top pin (SS) | `make measure`, run 017 |
| clock latency at the ports | handed over for the PHY, the fabric and the tester | per clock, each PCS transmit port apart, and corner in `doc/integration.rst` | sign-off, run 017 |
| scheduled offsets | at most 120 ps, built within 20 ps; a group under 5% of the period gets one | five groups at 0 ps, built within 4.1 ps; every group has at least 88.1 ps of routed slack at SS | `make measure`, `scripts/group_slack.py`, run 017 |
| hold buffers | under 7% of cell area at FF | fwd_port 3.72%, fwd_top 6.14% | `make measure`, run 017 |
| SLVT cells | at most 35% | fwd_port 0.98%, fwd_top 6.14% | `make measure`, run 017 |
| partition utilization | 62% | 62.6% | `make measure`, run 017 |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.34% on VDD and 0.30% on VSS; fwd_top 1.28% on VDD and 1.33% on VSS, with the partitions' power drawn through the top's grid | sign-off, run 017 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, run 017 |
| scan | every chain shifts | 8 chains in each partition and 88 at the top shift in simulation | `make measure`, run 017 |
| four-state reset | no control output unknown after reset | every control output known | `make measure`, run 017 |
| throughput | 1 flit per core cycle per port (0.995) | 1.000; at line rate no flit is lost with one flit in eight, a random quarter or every flit needing the table | bench runs `saturation` and `fallback+fallrate+queued`, run 017 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 100% and 100%, 29 of 30 and 19 of 20; fwd_top 99.6% and 99.7%, 30 of 30 and 20 of 20 | sign-off, run 017 |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback; port to port 21.3 to 24.7 ns, 26.4 to 29.5 ns with a fallback (`doc/interface.rst`, section Latency) | partition unit test; bench probe |
| cells | about 340,000 placed | 84,293 at the top and 31,569 in each partition after routing, 336,845 in all | run 017 |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equivalence`, sign-off, run 017 |
| top's die area | at most 209,428 um2, the outline at RTL freeze | 150,706 um2 (332.640 x 453.060 um), derived from the top's parts | sign-off, run 017 |
| top's sign-off run | within a session's landing window | 9,292 s (2 h 35 min), with a CI run beside it for 73 minutes | run 017 |

The outline at 62% partition utilization: the partition's die is 74.304 x 147.960 um (10,994 um2), derived from the repaired netlist, one grid step larger each way than release 1.2's. The top's die is derived from its parts (`doc/spec.rst`, section Top outline): 332.640 x 453.060 um (150,706 um2). The RTL is frozen (`doc/spec.rst`, section RTL freeze); its changes since are the clock gates and the repairs, each with its reason in the review table (`doc/design_review.rst`, rows G1 to G10, R14, RX1 to RX3 and L1 to L8, and the review of the lookup change in V1 to V8).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, four of them in two or three parts, all passing in both simulators, at `FLIT_W` 192, 256, 384 and 448, and from random start states); the frozen RTL with bound checkers; constraints for the `func` and `shift` modes at both levels; the flow from synthesis through scan insertion, clock trees, routing, the eco stage (shift hold at the partitions' inputs and at scan inputs fed from ports, and slew), GDS and the partition's timing views; the whole sign-off run of both levels, which passed at both in runs 013 and 014 and at the partition in runs 015 to 017; `make handoff`; and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's checks.

Done in runs 016 and 017 (the repairs, signed off at the partition, open at the top on the one listed item):

- A flit that ends a burst on a frame boundary is forwarded at once, where it waited inside the port for the next valid word whenever the port's two-flit receive entries started at the far end's odd flits (bench run `align+tail`).
- A port at line rate loses no flit however many of its flits need the table, as long as their banks are free: each table flit sends its lookup when it is accepted, and the top answers each port's lookups in order (`fallback+fallrate+queued`). One flit in eight needing the table cost 37 to 40% of the flits before.
- A core reset alone keeps every port's receive flit phase, with no slip and no good flit counted in `DROP_CRC` (`resets+rxphase`).
- A transfer to an unmapped address met by a core reset ends in ERROR at every offset (`ahb+ahbreset`); 17 of 80 ended OKAY before.
- The flow check reads the timer's line for a single unconstrained endpoint and fails a listed count beyond its row's figure (`tests/flow_check_fails.sh`).
- The two lookup queues read their oldest slot with no read past the end, so the equivalence proof of both levels, which ended without an answer on run 016's RTL, passes in seconds (review row L7); the label choice selects among finished CRC patches, which takes the table_choice group from 23.5 to 88.8 ps (row L8, proved equal to the RTL before it); the eco stage also mends shift hold from the top's `scan_in` ports; and the eco stage's slew repair ran in a whole sign-off run, where it found no net over the limit and `electrical` passed at both levels (`runs/017-repairs-signoff.rst`).
- Both levels were laid out again and run through `make signoff` (run 017), and CI's dry run of commit `e80aa5a` passed 14 of 14.

Open, in `signoff/pending` or below:

- The top's `sdc` item `output_delay/func`. Each PCS transmit port counts its budget from its own transmit register, and sign-off reads every budget against the mean arrival of all eight ports' transmit registers: in run 017 port 3 keeps 812.1 ps of the 830 ps outside at SS and ports 6 and 4 ask for up to 12.9 ps of hold after the mean edge. Two fixes stand, neither run: budgets tightened by the registers' distance from the mean, or the mean reference with the eight transmit trees balanced where hold repair reads them (`runs/015-clock-gating-release.rst`).
- The router's own count of 40 unconstrained endpoints at the top, each an asynchronous input bounded by `set_max_delay` alone, which sign-off's constrained check accepts, or an AHB input that nothing reads (`runs/010-shift-ports-fill.rst`). `make test` runs this count and lists it as open.

Known weaknesses: the core_clk skew over both levels is 119.7 ps at SS against 120 and the latest register 634.3 ps from the top pin against 650, since the tree stage put one delay cell at every partition's core_clk pin to keep hold at FF; the partition's shift hold at FF (+3.8 ps) and the top's (+6.5 ps) have little margin; in the run's draw the partition's mutants 11 (the transmit reset synchronizer's first stage left out of reset, which the specification pins to no cycle count) and 96 (a FIFO flush handshake, which shows only at clock ratios outside the functional ones) survive and have no test; the equivalence check refuses a changed gate deep behind the CRC check but ends undecided on it, a listed miss of `tests/equivalence_fails.sh` (`tests/cases/equivalence/misses`); building the bench in Verilator takes most of sign-off's function checks, so CI takes about an hour; the bench keeps at most 3 choices waiting in the 7-entry choice queue; `make bench-verilator` took about 50 s for the twelve runs on a loaded machine, where sign-off asks for 40; the repaired RTL is proved equal to its netlists but not to release 1.2's RTL; capture (`test_mode` 1, `scan_en` 0) is not a timed mode; sign-off computes the block's power on one workload only; the SRAMs have typical-only timing views, so paths that start or end at an SRAM, and the SRAMs' power, are estimates.

## Release

The repository carries no tags; each design is named by its commit.

The repaired design is commit `6c7b28e`, laid out and run through `make signoff` from a clean checkout with an empty build folder (run 017): SIGNOFF PASS at the partition, SIGNOFF OPEN at the top on the listed `sdc` item, and every project check after sign-off passed. It is not a signed-off release. Later commits add the equivalence check's second failing case and its listed miss (`e80aa5a`), and documents, `runs/` and `signoff/pending`; `doc/skew.rst`, a flow input, changes only in its figures and text, not in its offsets. No ECO script or patch of an earlier layout stands in the tree: the eco stage is part of the flow. Run 016's design (commit `cfbe665`) was not signed off at the top.

Release 1.2, commit `d06bbf7` (run 015), is not signed off: SIGNOFF PASS at the partition and one failing `sdc` item at the top. Release 1.1 is commit `3808b26`, signed off by `make signoff` from a clean checkout (run 014), on the top's die derived from its parts, 351.648 x 472.500 um. Release 1.0 is commit `31e4d96`, on the 410.400 x 510.300 um die (run 013), signed off the same way.

Every design leaves open: timing at chip level with the PHY's, the fabric's and the tester's clocks, which the integration notes hand over; timing of the SRAMs on anything but their typical-only views; and the router's unconstrained-endpoint count above.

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
