# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 016](runs/016-fwd_top-route.png)

## Targets and results

The figures come from run 016 (`runs/016-repairs-relayout.rst`), one `make signoff` from a clean checkout of commit `cfbe665` with an empty build folder, the layout run of the design with its five repairs: sign-off figures from each level's whole sign-off run, the flat and clock-tree figures from `make measure` on sign-off's extraction. Figures that rest on the SRAMs' typical-only views are estimates. **The partition is signed off (SIGNOFF PASS); the top is not**: it passed 27 of sign-off's checks and failed `electrical` on one pin's slew, which later commits mend in the flow, and `sdc` on the item that stands in `signoff/pending` (see Status).

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS (28 checks); fwd_top: SIGNOFF FAIL, 27 checks passed, `electrical` failed on one pin (326.1 ps against 320 ps at SS), `sdc` failed on `output_delay/func` (listed in `signoff/pending`) | `signoff run`, run 016 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +17.3 ps setup (SS), +2.0 ps hold (shift, FF); fwd_top +51.1 ps setup (SS), +2.3 ps hold (FF); fwd_top shift hold +2.4 ps (SS), +8.4 ps (TT), +6.2 ps (FF) | sign-off, run 016 |
| flat timing across the hierarchy | no miss | func: +22.3 ps setup (SS), +18.5 ps (SS) and +2.8 ps (FF) hold; shift: +260.7 ps setup, +6.6 ps (SS) and +7.1 ps (FF) hold | `make measure`, run 016 |
| PCS input and output delay | 830 ps of 1,280 | met at the partition; at the top the transmit outputs, each counted from its port's own register, fall up to 12.5 ps short of the mean-arrival budget (open, `signoff/pending`) | sign-off, run 016 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 016 |
| power on the saturation workload, TT | at most 534.9 mW | 477.1 mW, of which each partition 45.4 mW and the top's own cells and banks 114.1 mW | sign-off, run 016 |
| hold cells on the PCS transmit outputs | at most 100 | 0 | `make handoff` hold-cell report, run 016 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 14.9 ps (SS) and 12.1 ps (FF) in each partition, 69.0 ps (SS) and 32.9 ps (FF) over 61,851 registers of both levels | `make measure`, run 016 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 333.5 ps latest in a partition, 598.2 ps latest from the top pin (SS) | `make measure`, run 016 |
| clock latency at the ports | handed over for the PHY, the fabric and the tester | per clock, each PCS transmit port apart, and corner in `doc/integration.rst` | sign-off, run 016 |
| scheduled offsets | at most 120 ps, built within 20 ps; a group under 5% of the period gets one | five groups at 0 ps, built within 3.9 ps; table_choice has 23.5 ps of routed slack at SS and no offset (open, `signoff/pending`), the others at least 51.1 ps | `make measure`, `scripts/group_slack.py`, run 016 |
| hold buffers | under 7% of cell area at FF | fwd_port 3.70%, fwd_top 6.21% (4.51% in run 015) | `make measure`, run 016 |
| SLVT cells | at most 35% | fwd_port 2.27%, fwd_top 2.53% | `make measure`, run 016 |
| partition utilization | 62% | 62.4% | `make measure`, run 016 |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.35% on VDD and 0.32% on VSS; fwd_top 1.32% on VDD and 1.24% on VSS, with the partitions' power drawn through the top's grid | sign-off, run 016 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, run 016 |
| scan | every chain shifts | 8 chains in each partition and 88 at the top shift in simulation | `make measure`, run 016 |
| four-state reset | no control output unknown after reset | every control output known | `make measure`, run 016 |
| throughput | 1 flit per core cycle per port (0.995) | 1.000; at line rate no flit is lost with one flit in eight, a random quarter or every flit needing the table | bench runs `saturation` and `fallback+fallrate` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 98.2% and 94.7%, 26 of 30 and 17 of 20; fwd_top 98.6% and 97.0%, 29 of 30 and 19 of 20; with the two bench parts added after the run, 29 of 30 and 19 of 20, and 30 of 30 and 20 of 20 | sign-off, run 016; CI dry run of commit `fb63d72` |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback; port to port 21.3 to 24.7 ns, 26.4 to 29.5 ns with a fallback (`doc/interface.rst`, section Latency) | partition unit test; bench probe |
| cells | about 340,000 placed | 85,082 at the top and 30,546 in each partition after routing, 329,450 in all | run 016 |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equivalence`, sign-off |
| top's die area | at most 209,428 um2, the outline at RTL freeze | 149,566 um2 (330.912 x 451.980 um), derived from the top's parts | sign-off, run 016 |
| top's sign-off run | within a session's landing window | 6,988 s (1 h 56 min) | run 016 |

The outline at 62% partition utilization: the partition's die is 73.872 x 147.420 um (10,890 um2), derived from the gated netlist, and the repairs leave it as it is. The top's die is derived from its parts (`doc/spec.rst`, section Top outline): 330.912 x 451.980 um (149,566 um2). The RTL is frozen (`doc/spec.rst`, section RTL freeze); its changes since are the clock gates and the repairs, each with its reason in the review table (`doc/design_review.rst`, rows G1 to G10, R14, RX1 to RX3 and L1 to L6, and the review of the lookup change in V1 to V8).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, four of them in two or three parts, all passing in both simulators, at `FLIT_W` 192, 256, 384 and 448, and from random start states); the frozen RTL with bound checkers; constraints for the `func` and `shift` modes at both levels; the flow from synthesis through scan insertion, clock trees, routing, the eco stage (shift hold and, from commit `ad9aaaf`, slew), GDS and the partition's timing views; the whole sign-off run of both levels, which passed at both in runs 013 and 014 and at the partition in runs 015 and 016; `make handoff`; and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's checks.

Done in run 016 (the repairs, not signed off at the top):

- A flit that ends a burst on a frame boundary is forwarded at once, where it waited inside the port for the next valid word whenever the port's two-flit receive entries started at the far end's odd flits (bench run `align+tail`).
- A port at line rate loses no flit however many of its flits need the table, as long as their banks are free: each table flit sends its lookup when it is accepted, and the top answers each port's lookups in order (`fallback+fallrate+queued`). One flit in eight needing the table cost 37 to 40% of the flits before.
- A core reset alone keeps every port's receive flit phase, with no slip and no good flit counted in `DROP_CRC` (`resets+rxphase`).
- A transfer to an unmapped address met by a core reset ends in ERROR at every offset (`ahb+ahbreset`); 17 of 80 ended OKAY before.
- The flow check reads the timer's line for a single unconstrained endpoint and fails a listed count beyond its row's figure (`tests/flow_check_fails.sh`).
- Both levels were laid out again and run through `make signoff` (run 016).

Open, in `signoff/pending` or below:

- The top's `electrical` miss of run 016: one hold cell on the table's write data, 6.9 ps over the slew limit at SS once detailed-routed. The eco stage now buffers the far loads of any net over the limit (commit `ad9aaaf`), and on a trial build of the same layout it added one buffer and sign-off's `electrical` check passes, but no whole sign-off run has judged that layout.
- The top's `sdc` item `output_delay/func`. Each PCS transmit port counts its budget from its own transmit register, and sign-off reads every budget against the mean arrival of all eight ports' transmit registers: in run 016 port 3 keeps 817.5 ps of the 830 ps outside at SS and ports 6 and 4 ask for up to 13.2 ps of hold after the mean edge. Two fixes stand, neither run: budgets tightened by the registers' distance from the mean, or the mean reference with the eight transmit trees balanced where hold repair reads them (`runs/015-clock-gating-release.rst`).
- The table_choice group's 23.5 ps of routed slack at SS, under the 5% at which a scheduled group needs an offset, with none: the label choice is now used in the cycle in which it is made. An offset or a register after the choice needs a layout run.
- The router's own count of 40 unconstrained endpoints at the top, each an asynchronous input bounded by `set_max_delay` alone, which sign-off's constrained check accepts, or an AHB input that nothing reads (`runs/010-shift-ports-fill.rst`). `make test` runs this count and lists it as open.

Known weaknesses: the top's hold cells rose to 6.21% from run 015's 4.51%, 2,287 of the added cells on the words into the top's PCS transmit registers, with the cause not traced; the partition's shift hold at FF (+2.0 ps) and the top's functional hold at FF (+2.3 ps) have little margin; in the run's draw the partition's mutants 25 and 96 of the FIFO flush handshakes survive, and 10, the transmit reset synchronizer's first stage left out of reset, which the specification pins to no cycle count (`runs/011-bench-mutants.rst`); a later bench case catches 25, while 96 shows only at clock ratios outside the functional ones and has no test (`runs/016-repairs-relayout.rst`); building the bench in Verilator now takes most of sign-off's function checks, so CI takes about an hour; the bench keeps at most 3 choices waiting in the 7-entry choice queue; `make bench-verilator` took about 50 s for the twelve runs on a loaded machine, where sign-off measured 26.9 s and asks for 40; the repaired RTL is proved equal to its netlists but not to release 1.2's RTL; capture (`test_mode` 1, `scan_en` 0) is not a timed mode; sign-off computes the block's power on one workload only; the SRAMs have typical-only timing views, so paths that start or end at an SRAM, and the SRAMs' power, are estimates.

## Release

The repository carries no tags; each design is named by its commit.

The repaired design is commit `cfbe665`, laid out and run through `make signoff` from a clean checkout with an empty build folder (run 016): SIGNOFF PASS at the partition, SIGNOFF FAIL at the top on `electrical` (one pin's slew) with the listed `sdc` item; the scheduled groups' slack failed on table_choice, and the floorplan check of `make measure` failed on a chain that shifts, which the check now traces (commit `1a9ba48`, and it passes on the same build). It is not a signed-off release. Later commits add the eco stage's slew repair (`ad9aaaf`, a flow input: a build of a later commit differs from run 016's at the top's eco stage by one buffer), the bench part that fills the choice queue, the floorplan check's inverter trace, the unit test's frame-aligned sender, and documents, `runs/` and `signoff/pending`; `doc/skew.rst`, a flow input, changes only in its figures and text, not in its offsets. No ECO script or patch of an earlier layout stands in the tree: the eco stage is part of the flow.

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
