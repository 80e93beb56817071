.. ============================================================================
.. clock_baseline.rst : release 1.2's top clock network, measured
.. ============================================================================

==============================================
Release 1.2 clock network: cells, wire, power
==============================================

1. Run
======

The top's clock network of run release_1_2_clean was measured by three
scripts, on copies of that run's databases and on its sign-off reports.
Nothing was rebuilt. The figures are the baseline of the release 1.3 plan
(review of the release 1.3 plan, rows RV3-2 to RV3-4). The paths below are
those of that run's build folder; the logs are in build/checks/
(clock_cells_release_1_2.log, clock_over_tiles_route.log,
clock_over_tiles_final.log, clock_power_release_1_2.log).

The commands were these, from the project's root:

.. code-block:: sh

   python3 scripts/clock_cells.py build/tiac_top/final.v
   ODB=build/tiac_top/route.odb openroad -no_init -exit scripts/clock_over_tiles.tcl
   ODB=build/tiac_top/final.odb openroad -no_init -exit scripts/clock_over_tiles.tcl
   python3 scripts/clock_power.py build/signoff/tiac_top/layout/final.v build/signoff/tiac_top

2. Cells of the clk network
===========================

The trace starts at the ``clk`` port and passes through buffers, inverters
and clock gates (CLK to GCLK). Cell kinds come from the Liberty files, so
no instance name is read. The network holds these cells.

==================  ======  ========================================
kind                cells   masters
==================  ======  ========================================
buffers             2,085   BUFx12f 1,611, BUFx8 470, BUFx4 3,
                            BUFx16f 1
inverters           39      INVx and CKINVDCx
clock gates         4       ``u_icg_feed``, ``u_icg_free``,
                            ``u_icg_seq``, ``u_icg_spur``
total               2,128
==================  ======  ========================================

Its sinks are 7,119 register clock pins, 12 SRAM clock pins and the 8 tile
clock pins. 51 of the cells drive nothing: they are the tree builder's
dummy loads (``clkload*``), buffers and inverters.

A delay buffer is a buffer or inverter of the network whose output drives
exactly one load, and that load is a buffer or inverter of the network, a
gate's CLK pin or a tile's ``clk`` pin. Release 1.2 has 1,495, in 484
chains. The chains end as listed below.

================================  ======  =======  =====================
chain end                         chains  buffers  delay buffers by
                                                   name, for reference
================================  ======  =======  =====================
a leaf buffer of a gate's tree    431     1,373    ``leafbuf_*``
(``clkbuf_leaf_*``)
a ``leafbuf_*`` cell that drives  23      45       ``leafbuf_*``
registers
a dummy load (``clkload27``,      2       12       ``leafbuf_*``
``clkload44``), driving nothing
a gate's CLK pin (feed 2, free    3       18       ``balancebuf_*``
6, spur 10)
first tree buffer behind          2       16       ``balancebuf_*`` 15,
``u_icg_seq`` (``clk_seq`` 10,                     ``clkbuf_regs_0_``
``clk_seq_regs`` 6)
``trunk_centre``                  1       5        ``balancebuf_*`` 2,
                                                   ``leafbuf_*`` 3
the trunk's half-row nodes        2       2        ``trunk_*_rep``
a tree buffer, one-load links     20      24       ``clkbuf_*``
inside the trees
total                             484     1,495
================================  ======  =======  =====================

No delay buffer drives a tile's clock pin directly: each trunk pair node
drives two tiles. The five buffers ahead of ``trunk_centre`` delay all
eight tiles. By name, 1,433 of the 1,458 cells named ``leafbuf_<n>`` are
delay buffers; 24 of the others drive two loads or more and one drives a
single register. The two chains of six that end at dummy loads clock no
register.

3. Clock wire over the tiles
============================

The clock nets are those of type CLOCK and any net traced from ``clk`` or
``ring_clk``; the trace found none that is not of type CLOCK. The trunk's
nets are ``trunk_*_net``. Five nets of ``u_icg_feed``'s tree cross tiles
3 to 6 in both databases, so the script fails on release 1.2, as expected.

==============================  ==================  ==================
figure                          route.odb           final.odb
==============================  ==================  ==================
clock nets                      2,089               2,097
clock wire                      22,249.5 um         22,341.7 um
wire over tiles, trunk          0.0 um (its pins)   0.0 um (its pins)
wire over tiles, other nets     382.8 um, 5 nets    379.9 um, 5 nets
worst routed length to box      1.84                1.83
verdict                         FAIL                FAIL
==============================  ==================  ==================

The worst ratio of routed length to pin box, over nets with a box of
20 um or more, is that of ``clknet_leaf_26_clk_feed`` in route.odb (129.1
um for 70.0 um) and of ``clknet_5_12__leaf_clk_seq_regs`` in final.odb
(48.6 um for 26.6 um).

The nets over the tiles in route.odb are listed below.

===========================  =========  ========  ======  ===========
net                          routed um  over um   box um  tiles
===========================  =========  ========  ======  ===========
``clknet_0_clk_feed``        140.7      108.0     123.2   3, 4
``clknet_3_6_1_clk_feed``    217.6      30.3      200.3   5
``clknet_3_7_1_clk_feed``    256.8      133.6     239.8   5
``clknet_leaf_24_clk_feed``  71.8       54.0      66.3    5
``clknet_leaf_26_clk_feed``  129.1      57.0      70.0    6
===========================  =========  ========  ======  ===========

In final.odb ``clknet_leaf_26_clk_feed`` no longer crosses a tile, and
``leafnet_16612278`` crosses tile 1 (54.0 um). The detailed route of
``clknet_3_7_1_clk_feed`` takes 256.8 um for its 239.8 um box, 108.0 um of
it on M7 over tile 5. The 420 um for a 241 um box of runs/release_1_2.rst,
section 2, is the global route of the first attempt (run release_1_2a),
which did not go on to detailed routing.

4. Clock power
==============

Sign-off's report.json of the top gives ``clock_power_mw`` 16.538 mW,
``macro_power_mw`` 175.260 mW and ``power_mw`` 208.975 mW (workload
activity, typical corner). The cells of the clk and ring_clk networks, as
traced, sum to the same 16.538 mW in power/instances.tsv. By name, for the
record:

============================  ======  =========
cells                         count   mW
============================  ======  =========
``leafbuf_*``                 1,459   9.791
``clkbuf_*`` (clk)            566     6.106
``balancebuf_*``              35      0.276
``trunk_*``                   11      0.209
CTS dummy loads (clk)         51      0.070
other clk cells               6       0.063
ring_clk network              33      0.023
total                         2,161   16.538
============================  ======  =========

runs/signoff.csv is written by ``signoff run --record`` and read by its
record check. It holds one row a figure, so clock and macro power were not
added by hand. A ``[[goal]]`` without bounds for each figure in
signoff/tiac_top.toml would make sign-off record them at its next
``--record`` run; that was not done here.

5. Bad inputs
=============

The bad input of clock_cells.py is tests/cases/checks/clock_and_gate.v, in
which ``clk`` passes through an AND2. Each script was seen to fail:

====================  ==============================  ==============================================
script                input                           result
====================  ==============================  ==============================================
clock_cells.py        clock_and_gate.v                ``FIGURE clock_cells FAIL cell AND2x2_ASAP7_75t_R
                                                      (gate_and) on the clock path ...``, exit 1
                                                      (build/checks/bad/clock_cells.log; also
                                                      tests/checks/run_bad_inputs.sh)
clock_over_tiles.tcl  release 1.2's route.odb and     ``CHECK clock_over_tiles FAIL 5 clock nets other
                      final.odb                       than the trunk's ...``, exit 1
clock_over_tiles.tcl  no database                     ``CHECK clock_over_tiles FAIL no database ...``,
                                                      exit 1
====================  ==============================  ==============================================

Not run: the scripts on a release 1.3 build, which did not exist yet.
