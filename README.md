# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 018](runs/018-fwd_top-route.png)

## Targets and results

The figures come from run 018 (`runs/018-pause-relayout.rst`), one `make signoff` from a clean checkout of commit `eb175d9` with an empty build folder: sign-off figures from each level's whole sign-off run, the flat and clock-tree figures from `make measure` on sign-off's extraction. Figures that rest on the SRAMs' typical-only views are estimates. **Both levels pass sign-off (SIGNOFF PASS), but the design is not signed off**: two of the project's own targets miss and stand in `signoff/pending` (499 hold cells on the PCS transmit outputs against 100, and the table_choice group under 5% of the period with no offset), so `make signoff` ended "not signed off". It also failed the scan shift simulation at the top, on a fault of the project's chain tracer, not of the design; with the tracer mended (commit `6dc2bbd`), `make measure` on run 018's layouts passes in full.

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS (28 checks); fwd_top: SIGNOFF PASS (29 checks) | `signoff run`, run 018 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +14.6 ps setup (SS), +11.1 ps hold (func, FF), +10.6 ps hold (shift, FF); fwd_top +75.8 ps setup (SS), +4.9 ps hold (func, FF); fwd_top shift hold +26.6 ps (SS), +22.0 ps (TT), +11.5 ps (FF) | sign-off, run 018 |
| flat timing across the hierarchy | no miss | func: +32.2 ps setup (SS), +28.9 ps (SS) and +0.5 ps (FF) hold; shift: +167.2 ps setup, +30.1 ps (SS) and +11.2 ps (FF) hold | `make measure`, run 018 |
| PCS input and output delay | 830 ps of 1,280 | met at both levels; the transmit outputs count from the mean arrival at the eight ports' transmit registers | sign-off, run 018 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 018 |
| power on the saturation workload, TT | at most 534.9 mW | 477.4 mW, of which each partition 45.5 mW and the top's own cells and banks 113.8 mW | sign-off, run 018 |
| hold cells on the PCS transmit outputs | at most 100, and the top's hold cells at most release 1.0's 4.98% | **499, missed** (listed in `signoff/pending`); the top's hold cells 3.96% | `make handoff` hold-cell report, run 018 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 20.7 ps (SS) and 13.7 ps (FF) in each partition, 61.2 ps (SS) and 32.0 ps (FF) over 61,851 registers of both levels | `make measure`, run 018 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 314.0 ps latest in a partition, 608.7 ps latest from the top pin (SS) | `make measure`, run 018 |
| clock latency at the ports | handed over for the PHY, the fabric and the tester | per clock and corner in `doc/integration.rst` | sign-off, run 018 |
| scheduled offsets | at most 120 ps, built within 20 ps; a group under 5% of the period gets one | five groups at 0 ps, built within 5.6 ps; **the table_choice group has 32.9 ps of routed slack at SS and no offset, missed** (listed in `signoff/pending`); the other four have at least 81.0 ps | `make measure`, `scripts/group_slack.py`, run 018 |
| hold buffers | under 7% of cell area at FF | fwd_port 3.90%, fwd_top 3.96% | `make measure`, run 018 |
| SLVT cells | at most 35% | fwd_port 2.60%, fwd_top 7.58% | `make measure`, run 018 |
| partition utilization | 62% | 61.8% | `make measure`, run 018 |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.35% on VDD and 0.31% on VSS; fwd_top 1.27% on VDD and 1.36% on VSS, with the partitions' power drawn through the top's grid | sign-off, run 018 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, run 018 |
| scan | every chain shifts | 8 chains in each partition and 88 at the top shift in simulation | `make measure` at commit `6dc2bbd` on run 018's layouts |
| four-state reset | no control output unknown after reset | every control output known | `make measure`, run 018 |
| throughput | 1 flit per core cycle per port (0.995) | 1.000; at line rate no flit is lost with one flit in eight, a random quarter or every flit needing the table | bench runs `saturation` and `fallback+fallrate+queued`, run 018 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 99.6% and 99.4%, 29 of 30 and 19 of 20; fwd_top 99.4% and 99.4%, 30 of 30 and 20 of 20 | sign-off, run 018 |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback; every bench run holds each flit to the bound checkers, and `align+tail` to the port-to-port bound of `doc/interface.rst`, section Latency | partition unit test; bench, run 018 |
| cells | about 340,000 placed | 80,709 at the top and 31,655 in each partition after routing, 333,949 in all | run 018 |
| equivalence | routed netlist equal to the RTL | proved at both levels | sign-off, run 018 |
| top's die area | at most 209,428 um2, the outline at RTL freeze | 152,211 um2 (334.368 x 455.220 um), derived from the top's parts | sign-off, run 018 |
| top's sign-off run | within a session's landing window | 13,122 s (3 h 39 min), with a CI run beside it for 88 minutes | run 018 |

The outline at 62% partition utilization: the partition's die is 74.736 x 149.040 um (11,139 um2), derived from the netlist. The top's die is derived from its parts (`doc/spec.rst`, section Top outline): 334.368 x 455.220 um (152,211 um2). The RTL is frozen (`doc/spec.rst`, section RTL freeze); its changes since are the clock gates and the repairs, each with its reason in the review table (`doc/design_review.rst`, rows G1 to G10, R14, RX1 to RX4 and L1 to L8, and the review of the lookup change in V1 to V8).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, four of them in two or three parts, all passing in both simulators, at `FLIT_W` 192, 256, 384 and 448, and from random start states); the frozen RTL with bound checkers; constraints for the `func` and `shift` modes at both levels; the flow from synthesis through scan insertion, clock trees, routing, the eco stage (shift hold at the partitions' inputs and at scan inputs fed from ports, and slew), GDS and the partition's timing views; the whole sign-off run of both levels (run 018); `make handoff`; and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's checks.

What the bench and the flow's checks show of this design:

- Every good data flit is forwarded. A flit that ends a burst on a frame boundary leaves at once (bench run `align+tail`), and after a core reset or the flush of a receive reset every flit with no bit of a word taken in the reset or the flush is forwarded, wherever the far end pauses (`resets+rxphase+rxpause`).
- A core reset alone keeps every port's receive flit phase, with no slip and no good flit counted in `DROP_CRC` (`resets+rxphase`).
- A port at line rate loses no flit however many of its flits need the table, as long as their banks are free (`fallback+fallrate+queued`).
- A transfer to an unmapped address met by a core reset ends in ERROR at every offset (`ahb+ahbreset`).
- Both levels' routed netlists prove equal to the RTL (`make equivalence`, and sign-off's equivalence checks).
- The PCS transmit outputs count from the mean arrival at the eight ports' transmit registers, as sign-off reads them, and the top's transmit trees aim at the partitions' transmit registers, so the words between them take few hold cells.
- The flow check reads the timer's line for a single unconstrained endpoint and fails a listed count beyond its row's figure (`tests/flow_check_fails.sh`).

Open, in `signoff/pending` or below:

- Hold cells on the PCS transmit outputs: 499 against the specification's 100, on the outputs of ports 0, 4 and 6, whose transmit trees come out earliest. Both hold repairs pad them beyond their margin, and they keep 53.4 ps of hold slack at FF with the cells. Keeping the repairs off these nets by marks did not work (`runs/018-pause-relayout.rst`). The scripted ECO `flow/tx_output_hold.tcl` (`make eco-txhold`), run on run 018's routed top, takes all 499 out with no router violation and leaves those outputs 14.6 ps of hold at FF on the flow's extraction, against the 5 ps margin. It writes a database of its own, is not part of `make signoff`, and has not been through sign-off.
- The partition's table_choice group keeps 32.9 ps of routed setup slack at SS, under the 42.5 ps below which `doc/skew.rst` gives a group a clock offset, and has none. Its worst path runs from the choice queue's read pointer through the label choice and the CRC patch into the write stage. Setup is met, so sign-off passes, but the group needs an offset (its paths out of it have 270.5 ps), which takes a new partition clock tree and both levels' sign-off again. A trial build with a 30 ps offset gave the group 71.1 ps on the flow's extraction (`runs/018-pause-relayout.rst`).
- The router's own count of 40 unconstrained endpoints at the top, each an asynchronous input bounded by `set_max_delay` alone, which sign-off's constrained check accepts, or an AHB input that nothing reads (`runs/010-shift-ports-fill.rst`). `make test` runs this count and lists it as open.

Known weaknesses: the partition's shift hold at FF (+10.6 ps) and the top's functional hold at FF (+4.9 ps in sign-off, +0.5 ps in the flat run, both on `ahb_haddr[7]` into `u_ahb_slave.addr_q[5]`) have little margin; in the run's draw the partition's mutants 11 (the transmit reset synchronizer's first stage left out of reset, which the specification pins to no cycle count) and 96 (a FIFO flush handshake, which shows only at clock ratios outside the functional ones) survive and have no test; the receive gearbox's branch for a slip while stale units wait (`rtl/rx_gearbox.sv`, lines 109 and 110) is never reached by the bench; the router put a clock inverter (CKINVDCx20) on the scan net from `scan_in[82]`, which shifts but is an unusual cell for data, and which the chain tracer of commit `eb175d9` could not follow; the equivalence check refuses a changed gate deep behind the CRC check but ends undecided on it, a listed miss of `tests/equivalence_fails.sh` (`tests/cases/equivalence/misses`); building the bench in Verilator takes most of sign-off's function checks, so CI takes about an hour and a half beside a sign-off run; the bench keeps at most 3 choices waiting in the 7-entry choice queue; the twelve runs took 41 s in Verilator in sign-off's bench check, where it asks for 40; the repaired RTL is proved equal to its netlists but not to release 1.2's RTL; capture (`test_mode` 1, `scan_en` 0) is not a timed mode; sign-off computes the block's power on one workload only; the SRAMs have typical-only timing views, so paths that start or end at an SRAM, and the SRAMs' power, are estimates.

## Release

The repository carries no tags; each design is named by its commit.

The design of commit `eb175d9` was laid out and run through `make signoff` from a clean checkout with an empty build folder (run 018): SIGNOFF PASS at both levels, and the hand-off written. It is not a signed-off release, because the two targets above miss and `make signoff` ended "not signed off": on the table_choice group's slack, and on the scan shift simulation, whose tracer could not follow chain 82 through a clock inverter. Commit `6dc2bbd` mends the tracer, and `make measure` at that commit on run 018's layouts passes in full. Later commits add documents, `runs/` and `signoff/pending`; `doc/skew.rst`, a flow input, changes only in its figures and text, not in its offsets. The eco stage is part of the flow. The transmit output hold ECO (`make eco-txhold`, from commit `9b94104`) runs on run 018's routed top at this commit and is outside `make signoff` and CI.

Run 017 (commit `6c7b28e`) and run 016 (commit `cfbe665`) were not signed off at the top. Release 1.2, commit `d06bbf7` (run 015), is not signed off: SIGNOFF PASS at the partition and one failing `sdc` item at the top. Release 1.1 is commit `3808b26`, signed off by `make signoff` from a clean checkout (run 014), on the top's die derived from its parts, 351.648 x 472.500 um. Release 1.0 is commit `31e4d96`, on the 410.400 x 510.300 um die (run 013), signed off the same way.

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
