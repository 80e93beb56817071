.. ============================================================================
.. interface.rst : ports, timing relations and registers
.. ============================================================================

=======================
Puppis-TIAC interface
=======================

1. Top ports
============

The top ``tiac_top`` has the ports below. Budgets count from the mean clock
arrival at the registers.

=====================  =====  ====  =======  =================================
port                   width  dir   edge     timing
=====================  =====  ====  =======  =================================
``clk``                1      in    south    compute clock, 888.9 ps
``rst_n``              1      in    south    asynchronous, active low
``adc_data``           256    in    south    lane k in bits 8k+7..8k; 355 ps
``adc_valid``          1      in    south    355 ps
``adc_ovr``            32     in    south    lane k in bit k; 355 ps
``cor_data``           320    out   north    lane k in bits 10k+9..10k; 445 ps
``cor_valid``          1      out   north    445 ps
``cor_ovr``            32     out   north    445 ps
``ring_clk``           1      in    west     ring clock, 10 ns
``ring_rst_n``         1      in    west     asynchronous, active low
``ring_node_id``       2      in    west     static
``ring_in_valid``      1      in    west     45% of ``ring_clk``
``ring_in_data``       16     in    west     45% of ``ring_clk``
``ring_out_valid``     1      out   west     45% of ``ring_clk``
``ring_out_data``      16     out   west     45% of ``ring_clk``
``link_active``        1      in    west     45% of ``clk``
``scan_en``            1      in    east     45% of the shift clock
``test_mode``          1      in    east     static in each mode
``scan_in``            40     in    east     45% of the shift clock
``scan_out``           40     out   east     45% of the shift clock
=====================  =====  ====  =======  =================================

The south and north buses are in lane order, lane 0 at the west end.

2. Tile ports
=============

2.1 Port list
-------------

Tile t is ``tiac_tile`` with ``tile_id`` = t. Cycle c below is the cycle in
which ``fd_data`` carries a given sample.

=================  =======  ====  ======  ====================================
port               width    dir   edge    function
=================  =======  ====  ======  ====================================
``clk``            1        in    south   compute clock (middle of the edge)
``rst_n``          1        in    south   synchronous reset, active low
``tile_id``        3        in    south   static strap
``fd_data``        96       in    south   samples of lanes 4t-4 .. 4t+7,
                                          lane 4t-4 in bits 7..0
``fd_ovr``         4        in    south   overload flags of lanes 4t..4t+3
``fd_valid``       1        in    south   the sample is valid
``fd_accept``      1        in    south   accept of the sample of cycle c-1
``ctl_wend``       1        in    south   the sample of cycle c-1 is the
                                          first after a window
``ctl_wnum``       1        in    south   window number mod 2 of the sample
                                          of cycle c-1
``ctl_commit``     1        in    south   the sample of cycle c+1 is the
                                          first of the new set
``ctl_clk_en``     1        in    south   opens the root gate for the edge
                                          that ends cycle c+1
``cb_valid``       1        in    south   coefficient write
``cb_tile``        3        in    south   target tile
``cb_lane``        2        in    south   target lane in the tile
``cb_data``        36       in    south   {skew[11:0], gain[13:0],
                                          offset[9:0]}
``rd_lane``        2        in    south   statistics read select
``rd_data``        RD_W     out   south   sums of the selected lane
``q_data``         40       out   north   corrected samples, lane 4t in
                                          bits 9..0; cycle c+8
``q_valid``        1        out   north   cycle c+8
``q_ovr``          4        out   north   cycle c+8
``nb_q0_out``      10       out   west    ``q_data[9:0]``, same cycle
``nb_q0_in``       10       in    east    y of lane 4t+4 for the pair index
                                          whose lane 4t+3 was on ``q_data``
                                          two cycles earlier
``nb_q3_out``      10       out   east    ``q_data[39:30]`` (N_STAT = 2)
``nb_q3_in``       10       in    west    y of lane 4t-1 for the pair index
                                          whose lane 4t was on ``q_data``
                                          two cycles earlier (N_STAT = 2)
``scan_en``        1        in    south   scan shift enable
``scan_in``        4        in    south   scan chain inputs
``scan_out``       4        out   south   scan chain outputs
=================  =======  ====  ======  ====================================

RD_W is 73 with ``N_STAT`` = 4: {C[27:0], S2[26:0], S1[17:0]}. With
``N_STAT`` = 2 it is 101: {Cp[27:0], C[27:0], S2[26:0], S1[17:0]}. The
``nb_q3_*`` ports exist in both cases and are unused with ``N_STAT`` = 4.

2.2 Timing relations
--------------------

- The q outputs are 0 while ``q_valid`` is low.
- ``ctl_commit`` high in cycle c: the offset, gain and skew of all four lanes
  switch from the active set to the shadow set so that the sample of cycle
  c+1 and later samples use the new set at every stage.
- ``cb_valid`` high in cycle c writes ``cb_data`` into the shadow of lane
  ``cb_lane`` when ``cb_tile`` equals ``tile_id``. A shadow written in cycle c
  can be committed from cycle c+1.
- ``ctl_wend`` high in cycle c closes the window. From cycle c+16 until
  cycle c'+16 of the next ``ctl_wend`` (at c'), ``rd_data`` gives the closed
  window's sums of lane ``rd_lane``, one cycle after ``rd_lane`` selects it.
  With ``N_STAT`` = 2, the sums of a lane that was not measured are 0.
- Shadow writes need the root gate open, and a write in the same cycle as
  ``ctl_commit`` is not in the committed set. Two commits are at least 4
  cycles apart.
- ``fd_accept``, ``ctl_wend`` and ``ctl_wnum`` travel with the sample they
  refer to; the tile aligns them internally.
- ``rst_n`` low, sampled at an edge, resets the tile from the next edge; the
  root gate is open while the tile is in reset. Reset clears the pipeline
  valid bits, the sums and read-out registers, and sets active and shadow
  coefficients to their reset values.

3. Register ring
================

3.1 Protocol
------------

The ring carries packets of two 16-bit words on consecutive ``ring_clk``
cycles, with ``ring_in_valid`` high for both. The first word is the header,
the second the data.

==========  =============================================================
header bit  meaning
==========  =============================================================
15:14       node (compared with ``ring_node_id``)
13          write
12          response
11:0        register address
==========  =============================================================

A node forwards every packet that is a response or names another node, one
cycle later and unchanged. It takes a request that names it off the ring and
later sends a response: the header with bit 12 set, and as data the read
value (a write returns the written value). The ring master keeps one request
outstanding at a time. A request that reaches a node while the node is still
serving one is dropped. While ``ring_rst_n`` is low the node ignores
``ring_in_valid`` and drives ``ring_out_valid`` low.

3.2 Registers
-------------

Registers are 16 bits wide. Unused bits read 0.

========  ===========  ====  ======  =========================================
address   name         acc   reset   function
========  ===========  ====  ======  =========================================
0x000     ID           RO    0x7AC1  identification
0x001     CTRL         RW    0x0007  [0] adapt_o, [1] adapt_g, [2] adapt_s
0x002     STEP         RW    0x0444  [3:0] mu_o, [7:4] mu_g, [11:8] mu_s
0x003     AVG          RW    0x0004  [3:0] K
0x004     CMD          WO    0       [0] commit request, [1] spur pass start
0x005     STATUS       RO    -       [0] link up, [1] update busy, [2] spur
                                     busy, [3] clear busy, [4] newest bank,
                                     [5] held bank, [6] bank held,
                                     [7] commit pending
0x006     WINDOWS      RO    0       windows closed, modulo 2^16
0x007     COMMITS      RO    0       commits, modulo 2^16
0x008     OVERLOADS    RO    0       cycles with any overload flag, mod 2^16
0x100+4k  COEF_O(k)    RW    0       offset of lane k (10 bits, sign in 9)
0x101+4k  COEF_G(k)    RW    0x2000  gain of lane k (14 bits)
0x102+4k  COEF_S(k)    RW    0       skew of lane k (12 bits, sign in 11)
0x200+    LTS(k,q,w)   RO    0       long-term sum, lane k, quantity q,
16k+4q+w                             word w (w = 0: bits 15:0, 1: 31:16,
                                     2: 45:32 sign-extended)
0x400+    SPUR(q,b)    RO    0       spur energy of quantity q, bin b
16q+b                                (b = 1..16)
========  ===========  ====  ======  =========================================

Quantity q is 0 for S1, 1 for S2 and 2 for C. CTRL, STEP and AVG live in the
ring domain, are reset by ``ring_rst_n`` and reach the compute domain through
a synchronized handshake. All other registers live in the compute domain.
Counters and STATUS are reset by ``rst_n``; the ID holds ``ring_node_id`` in
no bit.

Reading COEF returns the rounded master value. Writing COEF sets the master
value to the written value times 256. Reading LTS word 0 copies all 46 bits
of the word from the newest bank into a holding register; words 1 and 2 read
that holding register.

3.3 Requests that meet
----------------------

==============================  ============================================
case                            outcome
==============================  ============================================
COEF access during an update    held until the update has committed
LTS read during an update       held until the update has committed
LTS read and spur pass          order free; both complete
spur start during a pass        ignored
commit request, link up         merged into the next window update
commit request, link down       broadcast and commit at once
COEF write, then window end     the write is in the masters before the
                                update starts if it completed on the ring
                                100 cycles of ``clk`` before the window end
access, compute domain reset    completes with data 0 and no effect
==============================  ============================================
