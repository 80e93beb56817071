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

3. Attempts d to f
==================

Attempt d placed and legalized the top without unit regions: -161.8 ps
after repair, from the spur multiplier's slices (a full product with its
carry chain in one stage) and the sequencer's four-tile sums. Both were
rewritten in carry-save form (stage 1 keeps the 25 partial-product rows'
carry-save pair; two carry-save levels precede the four-tile add). Attempt
e reached -40.7 ps. It showed that synthesis had merged the four reset
copies into one flop with three buffers, because keep stood on the wire;
each copy now has a kept register. Attempt f, on that netlist, is the
placement of record.

======================  ==========  ==========  ==========
figure                  d           e           f
======================  ==========  ==========  ==========
WNS before repair       -256.1 ps   -          -
WNS after repair        -161.8 ps   -40.7 ps    -56.8 ps
TNS                     -108.2 ns   -126.4 ps   -177.4 ps
hold (ideal clocks)     -25.2 ps    -25.2 ps    -25.2 ps
cells after placement   54,335      48,774      48,836
SLVT                    11.5%       12.9%       12.9%
======================  ==========  ==========  ==========

In attempt f one path group misses: tile 0's ``rd_data`` into
``u_seq/part_power`` (-56.8 ps), the farthest tile's read-out across about
230 um into the four-tile sum. The next worst paths are at -6.0 ps.
``check_targets`` passes (21.8% of the core outside the macros, 8 chains of
7,042 flops); ``check_place`` passes.

Where the units lie after placement (``scripts/unit_spread.tcl``, um):

.. code-block:: text

   unit               cells    x (um)    y (um)           x 5% to 95%           y 5% to 95%
   u_ctl                343     178.6      22.1       93.0      404.6       19.2       53.7
   u_feed              3667     249.6      53.2       59.5      439.8        5.7      162.5
   u_ring               877     129.2      24.3       99.4      178.1       21.6       26.7
   u_seq              27778     220.6      37.0      121.8      336.8        7.8       52.9
   u_spur             14708     330.9      14.0      127.9      392.5        4.0       28.4
   u_sram_2              47     256.9      27.8      236.7      261.7       25.6       29.7

The sequencer surrounds the SRAMs and the spur monitor lies in two lobes
beside it. The ring node sits at about 130 um, between its west-edge pins
and the sequencer that answers its accesses. Clocks are ideal here.

4. Clock tree of attempt f
==========================

flow/cts.tcl built the tree on attempt f's placement (12 threads). The
branch balance took three rounds and moved 32 buffers; the tiles' clock pins
read as a branch each, their registers late by the tile's insertion (175.6
ps from its slow view).

==========================  ==========  ==============================
branch                      round 1     after round 3
==========================  ==========  ==============================
top gates (feed, free,      -70.7 to    -22.5 to -9.0 ps
seq, spur)                  -28.3 ps
tiles 0 to 7                -48.1 to    unchanged: a tile's pin takes
                            +70.7 ps    no buffer from the script
==========================  ==========  ==============================

The target arrival was 455.3 ps. After the tree's repair the worst setup
paths are:

- ``scan_in`` into the ring_clk chain, -293.8 ps. The flow's SDC left
  scan_in under the 888.9 ps crossing bound; sign-off's functional mode holds
  scan_en at 0 and does not time it. The flow SDC bound it by the shift
  period for the routing of this attempt; sign-off times it in the
  functional mode (section 6), so that bound was taken out again.
- ``scan_in`` into tile 0, -120.1 ps: 45% of the clock in, then about 450 um
  from the east edge to tile 0's south edge.
- tile 4 and tile 2 read-outs into ``u_seq/part_power``, -65.9 and -60.7 ps,
  from the 118 ps spread of the tiles' clock pins.

The script also balanced the ring_clk gate against clk's target (13
buffers); it now balances only the gates of the named clock. TNS is
-1,215 ps and hold +11.3 ps.

5. Routing and finish of attempt f
==================================

flow/route.tcl and flow/finish.tcl ran on this tree at 12 threads, by hand
in the make recipe's command lines, and the GDS was streamed with the
Makefile's KLayout command. Global routing reported no overflow; repair at
global route left -148.7 ps (``u_tile_0/scan_in[1]``) and repaired hold on
930 endpoints. Detailed routing ended with 0 violations after six
iterations and 548,780 um of wire (91,623 um on M6, 3,260 um on M7). The
flow's own timing on extracted parasitics:

========================================  ==========
figure                                    finish
========================================  ==========
worst setup, SS                           -204.0 ps
setup TNS                                 -1,638.9 ps
worst hold, FF                            -157.5 ps
cells                                     56,034
SLVT                                      13.6%
cell area                                 7,480 um2
========================================  ==========

The worst setup paths are ``scan_in`` into tiles 0 to 2 (-204.0, -71.4 and
-36.3 ps): the port's 45% budget and about 450 um from the east edge to
tile 0. The read-outs of tiles 4 and 2 into ``u_seq/part_power`` follow at
-34.5 and -27.3 ps. The worst hold paths run from the tiles' neighbour
outputs into the feeders' exchange registers (``u_feed/q0_stage``, -157.5
ps), where the tiles' clock pins arrive early by design and their fast
views give short clock-to-output arcs; hold repair did not close them.

6. Partial sign-off of attempt f
================================

``signoff run signoff/tiac_top.toml --only
slack,clocks,electrical,placement,routing,size -j 8`` read the routed top
(7 minutes). Size, placement and routing pass. The failing items:

=====================  ====================================================
group                  sign-off's line, shortened
=====================  ====================================================
slack                  ``setup/func/SS: -0.26667 ns``, ``scan_in[39]`` to
                       ``u_ring/req_wdata[1]/SI``, 170 of 15,840 endpoints;
                       ``hold/func/FF: -0.002257 ns`` on 25 SI endpoints;
                       shift mode: removal at the reset copies (-66 ps),
                       port hold into the input registers (-61 ps), and
                       the ring chain's scan_in and scan_out (-4.37 ns)
clocks                 ``slew/func/TT: 81.742 ps (at most 60)`` at
                       ``u_spur/spur_bank/CLK``
electrical             ``slew/func/SS``: 98 pins, worst the free gate's ENA
                       (0.81 ns): the tie, lifted while the flow placed,
                       stands far from the gate
=====================  ====================================================

Sign-off times the SI paths in the functional mode, so the flow SDC's
shift-period bound on scan_in into the ring chain hid a real miss. The
whole sign-off run of the top (bench, equivalence, crossings, DRC, LVS, IR)
was not made.
