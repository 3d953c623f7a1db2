Run 015: clock gating and transmit references, release 1.2
==========================================================

Release 1.1 (run 014) drew 563.1 mW on the saturation workload at TT, and no register in it had a clock gate: every register that holds its value did so through a hold multiplexer on a clock that ran in every cycle. This run gates the clock-crossing FIFOs and the hold queue, derives the outline again from the smaller partition, counts each port's PCS transmit budget from a register of its own, and runs ``make signoff`` from a clean checkout of commit ``d06bbf7`` with an empty build folder. The partition is signed off; the top fails one sign-off item, the PCS transmit budgets read against the mean clock arrival, so release 1.2 is not signed off. The bench (``tb/``) is the locked one, unchanged.

Where the power went
--------------------

Sign-off's instance table of run 014, grouped by ``scripts/power_breakdown.py`` (clock cells are traced back from the register, SRAM and partition clock pins), in mW on the workload at TT (``runs/power/``):

.. list-table::
   :header-rows: 1

   * - Group
     - fwd_port
     - fwd_top
   * - clock network
     - 5.386
     - 10.239
   * - registers
     - 13.505
     - 23.770
   * - combinational logic
     - 5.906
     - 12.693
   * - SRAMs (with the 4 mW and 5 mW that sign-off's ``macro_mw`` adds to each)
     - 31.464
     - 66.347
   * - partitions, 8 x 56.261
     -
     - 450.086
   * - total (leakage inside the rows: 0.395 and 4.271)
     - 56.261
     - 563.135

In the partition the registers split as ``u_tx_fifo`` 4.35 mW, ``u_hold_queue`` 2.35, ``u_ingress`` 2.23, ``u_rx_fifo`` 1.58, ``u_rx_gearbox`` 1.23, ``u_tx_gearbox`` 0.88, ``u_vc_buffer`` 0.47 and ``dst_flit`` 0.39; at the top ``u_crossbar`` 7.07, ``u_allocator`` 6.15, ``u_regs`` 3.72 and ``u_table`` 1.17. The partitions are 80% of the block, and their SRAMs, registers and clock tree 56%, 24% and 10% of a partition.

``scripts/enable_duty.sh`` counts, through a probe around the locked bench (``tests/duty/duty_probe.sv``), the share of cycles in which each register bank loads. The main rows on the workload, over all eight ports (``runs/duty/workload.txt``; the ahb run in ``runs/duty/ahb.txt``):

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Enable
     - Duty, min / mean / max
   * - ``tx_fifo`` slots (16 x 192)
     - 24,576
     - a write to the slot
     - 3.3 / 3.3 / 3.3%
   * - ``hold_queue`` entries (8 x 196)
     - 12,544
     - not full and the write pointer's entry
     - 0.0 / 12.5 / 100%
   * - ``rx_fifo`` entries (4 x 384, rx_clk)
     - 12,288
     - a write to the entry
     - 15.2 / 15.3 / 15.4%
   * - allocator head queues (top, 32 x 90)
     - 2,880
     - a push
     - 12.3 / 13.2 / 14.1%
   * - ``tx_gearbox`` word and held bits
     - 2,048
     - a word sent
     - 61.4%
   * - ``rx_gearbox`` held bits and entry
     - 3,072
     - a word taken
     - 91.8%
   * - ingress stages, VC buffer output, ``dst_flit``, crossbar, table pipeline, counters
     - 14,500 or so
     - none
     - 100%

The three storage banks of the partition hold 49,408 of the block's registers, each loaded in at most one cycle in six, so they are gated. The hold queue fills the entry at its write pointer in every cycle in which it is not full (section Hold queue), so one entry of eight runs and the other seven stand. The allocator's head queues at the top are the only other idle bank of size; they were not gated, because the partitions alone meet the power target and the allocator holds the top's worst setup paths. On the ahb run, the lightest of the bench, run 014's partition drew 49.68 mW against 56.26: without gates the clock tree, the registers' clock pins and the SRAMs barely move, and only the combinational power falls (5.9 to 0.9 mW). At the top, sign-off run with ``--only power`` counts the partitions at what their views state, nothing here, so the top's own part on the ahb run is 97.56 mW (113.05 mW on the workload), and the block's total on that run was not computed by sign-off.

The gates
---------

``rtl/clock_gate.sv`` wraps the kit's integrated clock gate (``ICGx4_ASAP7_75t_R``), with ``scan_en`` on its test enable. Each of the 16 transmit FIFO slots, 4 receive FIFO entries and 8 hold-queue entries of a partition has a gate of its own, on the same condition that selected new data in its hold multiplexer (``doc/spec.rst``, section Clock gating). That is 28 gates in place of 6,176 hold multiplexers a partition: the synthesized partition fell from 30,751 to 23,501 cells and from 5,971 to 5,072 um2 (scan flops counted at their twins' area). The plan was reviewed by working cases through the specification alone, and each finding is a row of ``doc/design_review.rst`` (G1 to G10).

Trials
------

Each trial built the partition and, where named, the top, from the gated RTL.

#. The chains, stitched by location within each clock tree, stepped from one gated branch to another on almost every flop, and each step needed hold cells: 3,152 on the partition's scan inputs against 110 in run 014, 7.45% hold cells in all, over the 7% limit. ``flow/stitch.tcl`` now keeps the flops behind each gate together, ordered by the gate's mean place, and the partition came back to 4.09%.
#. The gated branches took the partition's core_clk tree from 249.9 to 255.0 ps to 312.9 to 323.6 ps, since the gate added its own subtree three buffers deep. ``ICGx4`` in place of ``ICGx1`` drives the subtree with one stage less: 294.5 to 301.4 ps, 287.7 ps mean. The partition's core_clk tree now aims at 285 ps and its tx_clk tree at 280 ps (the specification's section Clocks), since the transmit tree must stay within 25 ps of core_clk and inside sign-off's goal of 235 to 285 ps.
#. Sign-off's register check failed on the partition: synthesis for the check took each FIFO's storage for a memory with one write clock a word (``$mem_v2``, in no Liberty). Each slot now keeps its word in a register of its own generate block, and every other partition check passed on that trial.
#. The top, with each port's transmit outputs counted from its own register: the outputs took no hold cell, but the words from the partitions into the top's transmit registers took 4,169 where run 014 took 2,177, 5.14% in all by the hold-cell report. The top's transmit registers had come out 8 ps behind the partitions' (``tx_clk`` landed at 625.6 ps for a target of 617.6). With the transmit correction at 55 ps they are aimed some 15 ps ahead, and the next trial took 1,857 cells there and 4.51% in all.

The transmit outputs
--------------------

Each port's ``pcs_tx`` outputs now count their 830 ps from that port's own ``u_tx_register_N.valid_out`` register, a fixed pin on the port's own transmit branch (``constraints/fwd_top.func.sdc``). Before, all eight ports counted from the one transmit register nearest the mean tx_clk arrival, which depended on the wires at the moment the constraints were read, and every port whose tree came out earlier was padded with hold cells. A reference per port was chosen over balancing the eight transmit trees where hold repair reads them: it holds whatever the trees do, and each port's latency is handed over on its own (``doc/integration.rst``). Sign-off records each port's reference, 521 to 535 ps at SS on the trial, within 14 ps of each other.

The spine inputs
----------------

Run 014's 248 hold cells on the partitions' spine inputs came from the route stage's hold repair in the functional mode at FF, on the global routes, where run 013 took 2: the repair pads every end with less than about 33 ps, and none of these missed. On the smaller die the global routes read the top's core_clk registers 39.4 ps ahead of the partitions' at FF (18.4 ps in run 013), with the same 60 ps tree correction (``flow/fwd_top.cfg.tcl``), so 146 inputs fell into the padding window; routed, the lead is 16.7 ps and these inputs read +61.4 ps at sign-off. A smaller correction would move the same hold onto the crossbar input registers, which the correction was set for, so it stands. In this run the spine inputs take 127 cells.

The release run
---------------

``make signoff`` ran from a clean checkout of commit ``d06bbf7`` with an empty build folder, 6 layout threads and 14 sign-off cores, in 178 minutes (``SIGNOFF_CORES=14 FLOW_THREADS=6``; the flow gives the same layout at 6 and 8 threads, checked by checksum). The partition passed every check. The top passed 28 and failed one, ``sdc``::

    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  sdc          30 of 31 items passed, 8949 s
            fail output_delay/func: pcs_tx_data_1[0], pcs_tx_data_1[100], pcs_tx_data_1[101] and 254 more: [-0.005568, 0.8244] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.83); pcs_tx_data_2[0], ... [0.005914, 0.8359] ns ...;
            pcs_tx_data_6[0], ... [0.008111, 0.8381] ns ...; pcs_tx_data_5[0], ... [-0.003451, 0.8265] ns against the mean clock arrival at FF
    SIGNOFF FAIL fwd_top (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off reads every port budget against the mean clock arrival of the port's clock, so a budget counted from one port's own register is moved by that register's distance from the mean of all eight ports' transmit registers: port 1's register sits 5.6 ps after the mean at SS, which leaves 824.4 ps of the 830 ps outside, and ports 2, 6 and 5 sit up to 8.1 ps before it, which asks the PHY for up to 8.1 ps of hold after the mean edge. The per-port reference therefore does not hold the specification's budget for every port. Release 1.2 is not signed off, and the miss stands in ``signoff/pending``.

``make signoff`` stopped at the top's verdict, before the scheduled groups' slack, the hand-off and the measurements: under the make file's ``pipefail`` a failing sign-off command ended the whole step. The make file now goes on past a failing level. The three steps were run by hand on the same build folder after the run, at commit ``b1fae82``, which differs from ``d06bbf7`` in documents, the load-duty script and the scan shift simulation's model of the clock gate (``tests/scan_registers.sv``), without which the scan shift simulation could not load the gated netlists. ``scripts/group_slack.py`` passed, with at least 43.4 ps into and out of every group; ``make handoff`` wrote 38 files, and every read-back of its netlists, parasitics and constraints gave the layout's slack; every check of ``make measure`` passed, the scan shift of all 8 partition and 88 top chains and the four-state reset included.

While the top's sign-off ran, a measurement started from the working copy with the project's make file remade the flow's stages in the same build folder, since the stage stamps hold the paths of their inputs. Every remade file came out with the checksum of the same file of trial build 6, whose final DEF of each level had the release build's checksum before; the stamps were then written again from the clean checkout and the files' dates set back, so that the later steps read the layout as built.

Before and after
----------------

The partition, run 014 against run 015 (sign-off figures; skew, insertion and hold cells from ``make measure``):

.. list-table::
   :header-rows: 1

   * - fwd_port
     - run 014 (release 1.1)
     - run 015
   * - die (um); die area (um2)
     - 79.056 x 157.680; 12,466
     - 73.872 x 147.420; 10,890 (-12.6%)
   * - synthesized cells; placed cells; cell area (um2)
     - 30,751; 38,933; 6,738.8
     - 23,501; 30,312; 5,743.3 (-14.8%)
   * - utilization; wire (um); vias
     - 62.4%; 274,487; 422,530
     - 62.1%; 239,352; 344,261
   * - hold cells
     - 2,758; 238.5 um2; 3.54%
     - 2,574; 227.1 um2; 3.95%
   * - setup, func, SS / TT / FF (ps)
     - +30.4 / +141.7 / +201.4
     - +31.2 / +152.9 / +212.5
   * - hold, func, SS / TT / FF (ps)
     - +29.2 / +21.1 / +10.1
     - +40.7 / +23.1 / +10.9
   * - hold, shift, SS / TT / FF (ps)
     - +15.6 / +15.0 / +5.3
     - +31.8 / +21.6 / +9.8
   * - core_clk skew, SS / FF; insertion from the pin, SS (ps)
     - 10.3 / 9.0; 284.5
     - 17.4 / 12.0; 311.6
   * - power on the workload, TT (mW): clock network, registers, combinational, SRAMs
     - 56.261: 5.386, 13.505, 5.906, 31.464
     - 45.927 (-18.4%): 2.583, 6.946, 4.929, 31.469
   * - power on the ahb run, TT (mW)
     - 49.677
     - 38.953
   * - static drop, VDD / VSS
     - 0.37% / 0.32%
     - 0.38% / 0.33%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Registers by unit, run 014 against run 015 (mW): ``u_tx_fifo`` 4.346 to 0.894, ``u_hold_queue`` 2.351 to 0.591, ``u_rx_fifo`` 1.581 to 0.520; the ungated units stay within 0.2 mW (``runs/power/``). The 28 gates count with the clock network, which fell from 5.386 to 2.583 mW, since the gated subtrees toggle only when their slot is written.

The top:

.. list-table::
   :header-rows: 1

   * - fwd_top
     - run 014 (release 1.1)
     - run 015
   * - die (um); die area (um2)
     - 351.648 x 472.500; 166,154
     - 330.912 x 451.980; 149,566 (-10.0%)
   * - core area (um2); utilization of the top's rows
     - 162,612; 72.0%
     - 146,202; 71.4%
   * - cells; cell area (um2); wire (um); vias
     - 81,009; 11,665.6; 1,095,810; 949,304
     - 79,686; 11,502.5; 1,084,359; 957,879
   * - hold cells (``make measure``)
     - 8,245; 628.4 um2; 5.39%
     - 6,985; 518.2 um2; 4.51%
   * - setup, func, SS / TT / FF (ps)
     - +84.5 / +216.6 / +274.4
     - +38.8 / +257.9 / +321.0
   * - hold, func, SS / TT / FF (ps)
     - +15.6 / +6.0 / +2.3
     - +20.0 / +9.3 / +4.2
   * - setup, shift, SS / TT / FF (ps)
     - +151.3 / +258.0 / +314.6
     - +259.8 / +327.1 / +364.4
   * - hold, shift, SS / TT / FF (ps)
     - +16.4 / +17.3 / +9.5
     - +20.0 / +22.1 / +10.5
   * - flat, func: setup SS; hold SS, FF (ps)
     - +48.7; +16.3, +3.0
     - +34.6; +22.5, +6.3
   * - flat, shift: setup SS; hold SS, FF (ps)
     - +151.3; +18.1, +7.4
     - +259.7; +9.3, +10.6
   * - core_clk skew across the hierarchy, SS / FF (ps)
     - 58.9 / 25.7
     - 71.3 / 46.9
   * - insertion, partition pin / top pin, SS (ps)
     - 284.5 / 575.1
     - 311.6 / 598.9
   * - scheduled offsets, built at SS
     - within 1.3 ps of 0 ps
     - within 3.4 ps of 0 ps
   * - group slack at SS, least into or out of a group (ps)
     - 84.5 (grant loop)
     - 43.4 (grant loop)
   * - static drop, VDD / VSS
     - 1.48% / 1.54%
     - 1.34% / 1.25%
   * - power on the workload, TT (mW): partitions, top's own cells and banks
     - 563.1: 450.1, 113.0
     - 479.7 (-14.8%): 367.4, 112.3
   * - power on the ahb run, TT (mW), from each level's sign-off figure
     - about 495.0 (8 x 49.68 + 97.56)
     - about 408.9 (8 x 38.95 + 97.27)
   * - eco stage's shift hold cells
     - 0
     - 120, at 104 partition inputs
   * - the top's sign-off run
     - 10,608 s, SIGNOFF PASS
     - 8,951 s, SIGNOFF FAIL (``sdc``)

The hold cells by the ends they serve, from the hand-off's report at FF (``make handoff``):

.. list-table::
   :header-rows: 1

   * - fwd_top, ends served
     - run 014: cells, um2
     - run 015: cells, um2
   * - PCS transmit registers
     - 2,177; 202.7
     - 1,857; 126.4
   * - PCS receive registers
     - 2,056; 179.9
     - 2,056; 179.9
   * - PCS transmit outputs
     - 2,675; 158.5
     - 0
   * - crossbar input registers
     - 311; 18.3
     - 2,066; 137.9
   * - partition spine inputs
     - 248; 14.5
     - 127; 9.2
   * - scan chains, partition scan inputs, AHB-Lite, SRAM inputs and the rest
     - 778; 54.6
     - 879; 64.8
   * - all
     - 8,245; 628.4 (5.39%)
     - 6,985; 518.2 (4.51%)

The die is 10.0% smaller and the block draws 14.8% less on the workload, 17.4% less on the ahb run. The top's own power barely moves; it is the partitions' registers and clock trees that fall. Hold cells on the transmit outputs went to none and the top's share to 4.51%, under release 1.0's 4.98%, but the crossbar input registers took 1,755 more: on the global routes, where hold repair runs, the top's core_clk registers read 12.5 ps ahead of the partitions' at FF, where run 014 read 39.4 ps, so the words from the partitions fell into the repair's padding window and the spine inputs out of it. Setup at SS fell to +38.8 ps: the worst path is now the table bank's address from its arbiter's last-grant register (11 gates and 3 buffers over 76 um, into the SRAM's typical-only view), and the grant loop has 43.4 ps, against 84.5 ps in run 014; the cause of that loss has not been traced.

The layouts are ``runs/015-fwd_port-route.png`` and ``runs/015-fwd_top-route.png``, and ``runs/signoff.csv`` was written by this run's ``--record``.

What failed or was not checked
------------------------------

- The top's ``sdc`` item, above: the per-port transmit budgets do not hold against the mean arrival. It stands in ``signoff/pending``, and release 1.2 is not signed off. A budget tightened by the registers' distance from the mean (up to 30 ps, which sign-off's clock check allows), or the mean reference with the transmit trees balanced where hold repair reads them, has not been run.
- ``make signoff`` stopped after the top's verdict; the scheduled groups' slack, the hand-off and ``make measure`` were run by hand afterwards on the same build, at commit ``b1fae82``, and passed.
- The gated RTL was not proved equal to release 1.1's ungated RTL; sign-off proves each level's netlist equal to the gated RTL, and the bench passed every run on both (``doc/design_review.rst``, G9).
- Capture is not a timed mode, so ``scan_en``'s setup at the gates before a capture edge is not checked (G3).
- The allocator's head queues at the top (2,880 registers, 13% duty) were not gated.
- Sign-off computed the block's power on the workload only. On the ahb run each level was run alone (``--only power``), the top counting its partitions at nothing, and the block's figure is their sum.
