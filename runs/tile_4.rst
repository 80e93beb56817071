.. ============================================================================
.. tile_4.rst : tile run that signs off
.. ============================================================================

=====================================
Run tile_4: tile to SIGNOFF PASS
=====================================

1. Run
======

``make tile THREADS=6`` built the tile from synthesis to GDS, LEF and
Liberty, then ``signoff run signoff/tiac_tile.toml -j 4 --record`` judged it.
The first whole sign-off run of the tile (on the tile_2 scripts) failed 17
groups. Four faults of the flow caused all but the missing bench vectors.

2. Faults and fixes
===================

==================================  =========================================  ==========================================
sign-off's line (first run)         cause                                      fix
==================================  =========================================  ==========================================
``setup/func/SS: -0.42232 ns``,     OpenSTA disables the clock arc of an       the flow lifts the tie onto an undriven
``u_tctl.rst/QN`` to ``cp_acc``     ICG whose ENA is tied high                 net while it times, and restores it
                                    (``CLK GCLK constant ENA=1``), so the      before routing and saving
                                    free gate's two flops were never timed
                                    or repaired in the flow
``port_skew/func/SS/clk: 0.157``,   the tree builder put 16 delay buffers      the same lift; ``balance_clock.tcl``
``clk_en_q`` at 0.376 ns            ahead of the free gate                     measures each gate's branch after the
                                                                               tree (free branch now -3.8 ps)
``hold/func/SS: -0.19203 ns``       same cause                                 same fix
``rules/Min_Area/M2: 7714``         ``extract_parasitics`` drops the router's  finish.tcl writes the database and DEF
and 9 more rule groups              patches; finish.tcl wrote after it         before any extraction
``drivers: 4 nets with drivers      scan_stitch.tcl left the scan_out port     the chain's end drives the port
that can fight``                    buffers on the tie net                     buffer; the tie is removed
``equiv/registers: 2902 of 2904``   the same two drivers made the root gate's  same fix
                                    enable unknown
``port_buffers: 17 ports``          inputs met logic unbuffered                ``buffer_ports -inputs`` at floorplan
flow timing after the tree          the SDC did not propagate clocks once      the SDC sets propagated clocks when
                                    the tree was built                         the tree is built
==================================  =========================================  ==========================================

A second run found one open net, the restored tie (``_2817_``): it was
restored before the incremental global route began, so it had no guide.
route.tcl now restores it inside the incremental pass.

3. Results
==========

The figures are sign-off's (``runs/tiac_tile_signoff.txt``).

======================  ===========  ===========
figure                  tile_2       tile_4
======================  ===========  ===========
verdict                 not run      SIGNOFF PASS
setup slack, SS         -            +45.6 ps
hold slack              -            +12.3 ps
cells at synthesis      23,230       23,230
cell area               3,318 um2    3,377 um2
wire length             86,195 um    86,402 um
power (typical)         -            16.22 mW
======================  ===========  ===========

The flow's own final timing reads +52.2 ps and +8.7 ps. The lanes lie in
their columns by their pins alone (check_targets: median x 8.2, 17.3, 39.5
and 44.7 um). The three surviving mutants are listed in the README.
