Runs
====

Each run that decided something has a record beside this file. Figures are at the slow corner (SS, 0.63 V, 100 C) with core_clk at 850 ps. Until the clock trees are built, clocks are ideal and wires are estimated from placement. Routed runs are timed on extracted wires, and their hold figure is the worst of the slow and fast corners. Utilization is cell and macro area over core area, and at the top the partitions count as blocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - `001 <001-first-placement.rst>`_
     - fwd_port
     - placement
     - 100.3
     - 0
     - not timed
     - not routed
     - not routed
     - 9,667
     - 65.8%
   * - `001 <001-first-placement.rst>`_
     - fwd_top
     - placement
     - 65.3
     - 0
     - not timed
     - not routed
     - not routed
     - 11,613
     - 71.8%
   * - `002 <002-flit-256-placement.rst>`_
     - fwd_port
     - placement
     - 79.7
     - 0
     - not timed
     - not routed
     - not routed
     - 6,969
     - 65.3%
   * - `002 <002-flit-256-placement.rst>`_
     - fwd_top
     - placement
     - 68.0
     - 0
     - not timed
     - not routed
     - not routed
     - 9,858
     - 56.7%
   * - `003 <003-clock-trees-routing.rst>`_
     - fwd_port
     - detailed routing, views, GDS
     - 16.7
     - 0
     - 7.9
     - 0
     - 0
     - 6,788
     - 68.9%
   * - `003 <003-clock-trees-routing.rst>`_
     - fwd_top
     - detailed routing, GDS
     - -317.7 (PCS ports); core_clk 79.7
     - -604,132
     - -264.5 (PCS ports); 12.1 elsewhere
     - 0
     - 0
     - 9,253
     - 51.2%
   * - `005 <005-partition-sizing.rst>`_
     - fwd_port
     - detailed routing, views
     - 20.4
     - 0
     - 8.4
     - 0
     - 0
     - 6,738
     - 61.9%
   * - `005 <005-partition-sizing.rst>`_
     - fwd_top
     - detailed routing
     - -308.0 (PCS ports)
     - see run record
     - -262.9 (PCS ports)
     - 0
     - 0
     - 9,337
     - 55.8%

   * - `006 <006-pcs-registers-signoff.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 19.2
     - 0
     - 8.9
     - 0
     - 0
     - 6,740
     - 62.4%
   * - `006 <006-pcs-registers-signoff.rst>`_
     - fwd_top
     - detailed routing, GDS, whole sign-off run (see record)
     - 43.0
     - 0
     - 4.9
     - 0
     - 0
     - 11,658
     - 56.6%
   * - `007 <007-top-grid.rst>`_
     - fwd_top
     - detailed routing, GDS, whole sign-off run (see record)
     - 44.0
     - 0
     - 4.7
     - 0
     - 0
     - 11,636
     - 56.6%
   * - `008 <008-transmit-trees-signoff.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 19.2
     - 0
     - 8.9
     - 0
     - 0
     - 6,740
     - 62.4%
   * - `008 <008-transmit-trees-signoff.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF PASS
     - 43.2
     - 0
     - 6.4
     - 0
     - 0
     - 11,693
     - 57.1%
   * - `009 <009-top-outline.rst>`_
     - fwd_top
     - detailed routing, trial of a derived die (see record)
     - 73.6
     - 0
     - 4.9
     - 0
     - 0
     - 11,609
     - 71.9%
   * - `010 <010-shift-ports-fill.rst>`_
     - fwd_top
     - detailed routing on the derived die; sign-off stopped after its slack check missed shift hold (see record)
     - 26.4
     - 0
     - 3.8
     - 0
     - 0
     - 11,850
     - 72.1%
   * - `012 <012-release-signoff.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 19.2
     - 0
     - 8.9
     - 0
     - 0
     - 6,740
     - 62.4%
   * - `012 <012-release-signoff.rst>`_
     - fwd_top
     - whole sign-off run; slack fails on shift hold (see record)
     - 72.0
     - 0
     - -45.9 (shift)
     - 0
     - 0
     - 11,785
     - 57.0%
   * - `013 <013-shift-eco-release.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS (release 1.0)
     - 30.4
     - 0
     - 5.3
     - 0
     - 0
     - 6,739
     - 62.4%
   * - `013 <013-shift-eco-release.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF PASS (release 1.0)
     - 89.9
     - 0
     - 2.8
     - 0
     - 0
     - 11,711
     - 57.1%
   * - `014 <014-derived-die-release.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS (release 1.1)
     - 30.4
     - 0
     - 5.3
     - 0
     - 0
     - 6,739
     - 62.4%
   * - `014 <014-derived-die-release.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF PASS (release 1.1)
     - 84.5
     - 0
     - 2.3
     - 0
     - 0
     - 11,666
     - 72.0%
   * - `015 <015-clock-gating-release.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 31.2
     - 0
     - 9.8
     - 0
     - 0
     - 5,743
     - 62.1%
   * - `015 <015-clock-gating-release.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF FAIL (``sdc``)
     - 38.8
     - 0
     - 4.2
     - 0
     - 0
     - 11,503
     - 71.4%
   * - `016 <016-repairs-relayout.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 17.3
     - 0
     - 2.0
     - 0
     - 0
     - 5,779
     - 62.4%
   * - `016 <016-repairs-relayout.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF FAIL (``electrical``; ``sdc`` listed)
     - 51.1
     - 0
     - 2.3
     - 0
     - 0
     - 12,201
     - 71.9%
   * - `017 <017-repairs-signoff.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 27.7
     - 0
     - 3.8
     - 0
     - 0
     - 5,860
     - 62.6%
   * - `017 <017-repairs-signoff.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF OPEN (``sdc`` listed)
     - 84.0
     - 0
     - 6.5
     - 0
     - 0
     - 12,078
     - 71.7%
   * - `018 <018-pause-relayout.rst>`_
     - fwd_port
     - whole sign-off run, SIGNOFF PASS
     - 14.6
     - 0
     - 10.6
     - 0
     - 0
     - 5,866
     - 61.8%
   * - `018 <018-pause-relayout.rst>`_
     - fwd_top
     - whole sign-off run, SIGNOFF PASS
     - 75.8
     - 0
     - 4.9
     - 0
     - 0
     - 11,885
     - 71.7%

Verification runs have records of their own: `004 <004-bench-coverage-mutants.rst>`_ gives the bench, coverage and mutant results at both levels, and `011 <011-bench-mutants.rst>`_ the bench's answers to the surviving mutants of run 008.

Run 003 was built with the flow of commit ``e20e425``. Run 005 was built from commit ``66453d9``. Run 006's layouts were built from commit ``dd639fd`` (the partition's is the same as at ``ddc5bf3``); the partition's row gives sign-off's figures, the top's the router's. Run 007's top was built from commit ``c024fc1`` with run 006's partition; its row gives the router's figures. Run 008's layouts were built from commit ``b89acf6``; both of its rows give sign-off's figures. Run 009's top was built from commit ``3f10205`` with run 008's partition; its row gives the router's figures, and its utilization is higher because its core is 20.9% smaller around the same partitions. Run 010's layouts were built from commit ``e6f3d99``; its row gives the router's figures. Run 012's layouts were built from commit ``9aaa1e4`` by ``make signoff`` from a clean checkout; both of its rows give sign-off's figures, and the top's hold is its shift hold at SS, the worst of any mode. Run 013's layouts were built from commit ``31e4d96`` by ``make signoff`` from a clean checkout, the release run of release 1.0; both of its rows give sign-off's figures, and each hold figure is the worst of either mode at any corner (the partition's shift hold at FF, the top's functional hold at FF). Run 014's layouts were built from commit ``3808b26`` by ``make signoff`` from a clean checkout, the release run of release 1.1, on the top's derived die; both of its rows give sign-off's figures, the partition's equal to run 013's as its layout is, and each hold figure is the worst of either mode at any corner (the partition's shift hold at FF, the top's functional hold at FF). The top's utilization is higher than run 013's because its core is 20.9% smaller around the same partitions. Run 015's layouts were built from commit ``d06bbf7`` by ``make signoff`` from a clean checkout, with the partitions' clock gates; both of its rows give sign-off's figures, each hold figure the worst of either mode at any corner (the partition's shift hold at FF, the top's functional hold at FF), and the top failed sign-off's ``sdc`` item on the PCS transmit budgets. Run 016's layouts were built from commit ``cfbe665`` by ``make signoff`` from a clean checkout, with the repairs of the receive side, the table lookups and the register block; both of its rows give sign-off's figures, each hold figure the worst of either mode at any corner (the partition's shift hold at FF, the top's functional hold at FF), and the top failed sign-off's ``electrical`` check on one pin's slew, with the ``sdc`` item of run 015 still listed. Run 017's layouts were built from commit ``6c7b28e`` by ``make signoff`` from a clean checkout, with the repairs of run 016, the queues' defined oldest-slot reads, the label choice's finished CRC patches and the eco stage's scan-input hold cells; both of its rows give sign-off's figures, each hold figure the worst of either mode at any corner (shift hold at FF at both levels), and the top's only open item is run 015's ``sdc`` item, listed in ``signoff/pending``. Run 018's layouts were built from commit ``eb175d9`` by ``make signoff`` from a clean checkout, with the receive gearbox's per-flit staleness and the PCS transmit budgets counted from the mean; both of its rows give sign-off's figures, each hold figure the worst of either mode at any corner (the partition's shift hold at FF, the top's functional hold at FF), and both levels passed sign-off, with two of the project's targets listed in ``signoff/pending``.
