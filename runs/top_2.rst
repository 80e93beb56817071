.. ============================================================================
.. top_2.rst : top placement attempts after the scan fix
.. ============================================================================

=================================
Run top_2: the top to placement
=================================

1. Run
======

Each attempt ran ``make build/tiac_top/place.odb THREADS=8`` on the tile's
views of run tile_4. The top's own logic synthesizes to 49,030 cells
(``tiac_seq`` 27,340, ``tiac_spur`` 16,857, ``tiac_feed`` 3,465, ``tiac_ring``
951, ``tiac_ctl`` 370), against 47,928 in run top_1; the spur multiplier's
four slices account for the difference.

2. Attempts
===========

The table gives each attempt's stopping point, the tool's own line, the
cause and the fix that went into the next attempt.

=======  ==========================================  ==========================================  ==========================================
attempt  tool's line                                 cause                                       fix
=======  ==========================================  ==========================================  ==========================================
a        ``RSZ-0038 Inserted 65213 buffers in        the timing-driven placer keeps its repair   in a level with regions the timing-driven
         17313 nets`` (after the stitching)          buffers, which join no region, so the       passes only weight the nets
                                                     placer put them outside every region, far
                                                     from their logic
b        ``DPL-0036 Detailed placement failed``      the feeder region covered the south edge,   the feeders lie in an 8 um strip
         on 779 cells; after repair WNS -436.2 ps    so the ADC port buffers, which join no      without a region; the tiles' scan
         at ``scan_out[3]``                          region, stood 30 um from their pins; the    outputs get port buffers
                                                     tiles' scan outputs ran unbuffered to the
                                                     east edge
c        ``DPL-0036`` on 119 cells (60 feeder, 33    the placer diverged in a unit region and    no unit regions; the reset
         sequencer); before repair WNS -710.7 ps,    stopped at 19.5% overflow; one reset flop   synchronizer's second stage has four
         TNS -538 ns, from ``u_rst_sync/rst_n`` to   drove the feeders' 288 masks and every      kept copies (tiles and time base,
         the feeders' stage 1                        synchronous reset of the top                feeders, sequencer, spur monitor)
=======  ==========================================  ==========================================  ==========================================

Before attempt c's repair the next paths were the spur read-back select
(``u_seq/sp_res_addr`` to ``u_seq/acc_rdata``, -521.6 ps), the spur
monitor's ``prod_valid`` fan-out (-339 ps in attempt b) and the update
counter's decode to the master enables (``u_seq/tick`` to ``master_gain``,
-312 ps in attempt b). Repair brought attempt c to -224.4 ps, with the
reset paths still worst.
