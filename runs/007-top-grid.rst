Run 007: the top's upper grid and its whole sign-off run
========================================================

Run 006 left the top's static drop at 7.24% on VDD against 2.4%, with the partitions' 446 mW drawn through the top's grid (558 mW in all). The M8 and M9 straps, one 1.6 um strap per rail every 40 um, carried it.

Cause
-----

The drop was read from the IR run's own current file, which gives the current through each segment of the grid. The power lost in each layer, from the current and the layer's sheet resistance, ranked the layers::

    M9 loss mW 19.459    M6 loss mW 7.444    M8 loss mW 5.098    M7 loss mW 2.729

The worst nodes were the partitions (45 to 51 mV), and the top's own cells averaged 21 mV. Each partition draws its 56 mW through its thirty M6 supply pins, which the top's M7 straps join at a 5.4 um step. The current then ran along M7 to the nearest M8 strap, up to 20 um away, and along M8 and M9 straps of 1.6 um to the bumps, 0.25 ohm per um each. The bumps fed each strap at three points of 1.6 um.

Fix
---

M8 and M9 carry no signals at the top, so they now take groups of the widest straps that the deck allows (2 um):

- M9: four straps per rail under each bump column, at a 4.4 um step, so that a bump's 16 um pad lands on all four. VDD columns are centred 15 um from the west edge and VSS columns 35 um, every 40 um on.
- M8: two straps per rail every 20 um, so that M7 carries current at most 7 um before it meets M8.
- The bump sources (``scripts/bump_sources.py``) feed each M9 strap under a pad at three points, twelve per bump.

A first build put the straps of a group 1.2 um apart. The grid generator then dropped every other strap without a message, and the IR run stopped because the feed points lay on no wire::

    error drop/VDD: power.sources: ['M9', 11.8, 29.0] lies on no wire of VDD

Trials on the grid stage alone showed that a strap is dropped at a gap of 2.0 um and kept at 2.4 um, so the straps now stand 2.4 um apart.

Result
------

An IR-only run on the new layout::

    Total power      : 5.58e-01 W
    Worstcase IR drop: 1.05e-02 V
    Percentage drop  : 1.50 %        (VSS: 1.47 %)
    note: static, with ideal supplies: VDD at the 1440 points of power.sources; VSS at the 1560 points of power.sources

.. list-table::
   :header-rows: 1

   * - fwd_top
     - run 006
     - run 007
   * - IR drop on VDD, VSS
     - 7.24%, 7.08%
     - 1.50%, 1.47%
   * - worst node
     - u_port4, 50.7 mV
     - u_port0, 10.5 mV
   * - mean drop at the cells
     - 21.5 mV
     - 0.4 mV

The grid change touched no signal layer. The top was rebuilt from the grid stage on, and still routes without overflow or violations. By the router's extraction it closes setup at +44.0 ps (SS) and hold at +21.0 ps (SS) and +4.7 ps (FF), shift hold at +35.9 ps and +2.1 ps, with 4.94% of its cell area in hold cells.

The top's whole sign-off run on this layout (``signoff run signoff/fwd_top.toml -j 8 --record``) gave no verdict. It had passed lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, placement, mutants, crossings, lvs, drc, electrical, parasitics, slack (42 of 42 items), corners, grid and power, the last after 9,531 s, when the machine that ran it was shut down, three hours and 25 minutes in. The constraint audit had finished the functional mode, in an hour and 44 minutes, and was in the shift mode. Its log and report were lost with the machine, so no excerpt stands here. CI's early sign-off run passes the constraint checks (sdc, constrained, exceptions, clocks) on the placed top.

Flat timing
-----------

``make measure`` on this layout failed flat hold on the PCS transmit outputs in both modes: -10.1 ps in the functional mode at FF and -69.7 ps (SS) and -43.7 ps (FF) in shift. The flat run counts these outputs' budget from the mean clock arrival over the registers of both levels. Read from the flat design at FF, the top's transmit registers were clocked 42 ps before the partitions' (300.2 against 342.2 ps mean), so the flat reference lay some 30 ps later than the top's own. The tree stage had timed the top's transmit trees at 567.8 ps mean at SS, against a target of 553.7 ps, so it added no delay cell, and they came out at 477.0 ps once routed. The target itself is the partition's transmit pin arrival plus the midpoint of its view's earliest and latest register (233.2 ps), while the partition's registers average 245.1 ps.

Two trials were built beside this run and not committed:

- Bringing the transmit trees back to their target on the global routes, after the tree stage, added two delay cells at each transmit mux and moved the routed mean only from 477.0 to 512.7 ps at SS, since the global routes too had timed the trees about 77 ps long.
- Raising the tree stage's transmit target by 70 ps added three delay cells at each transmit mux. Flat timing on the router's extraction then passed in the functional mode (+8.1 ps hold at FF, now on an AHB input) and improved in shift to -29.5 ps (SS) and -28.5 ps (FF). The top's setup fell from +44.0 to +32.4 ps and its hold cells rose from 4.94% to 5.91%.

Neither was taken into this run, whose whole sign-off run takes well over three hours at the top, and both flat hold misses stand in ``signoff/pending``. The second is the flow's next change.

Two mutants survived at the top, and the mutant score still passes. One inverts scan_clk at a clock mux, which the functional runs cannot see (run 004). The other holds ``req`` at 0 in the hold term of a receive FIFO's write-side flush request (``rtl/fifo_flush.sv``, line 41), so that the request ends with the reset instead of with the handshake. By reasoning, the request still lasts the two rx_clk cycles of the reset synchronizer, which the core side samples at 0.85 to 2.5 ns, and the words that the write side then accepts before the pointers clear fall inside the loss window that the bench allows around a reset. No test was added for it in this run.

The run was built with ``make gds`` on 8 threads, from the grid stage of the top on; the partition's layout is that of run 006.
