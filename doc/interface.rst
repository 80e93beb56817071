.. ============================================================================
.. interface.rst : ports, registers, timing relations and access rules
.. ============================================================================

=======================
Puppis-TIAC interface
=======================

1. Top ports
============

The top ``tiac_top`` has the ports below. Budgets count from the mean clock
arrival at the registers. The last column gives the value of each output
while its domain is in reset.

=====================  =====  ====  =======  ==================================  ========
port                   width  dir   edge     timing                              in reset
=====================  =====  ====  =======  ==================================  ========
``clk``                1      in    south    compute clock, 888.9 ps             -
``rst_n``              1      in    south    asynchronous, active low            -
``adc_data``           256    in    south    lane k in bits 8k+7..8k; 355 ps     -
``adc_valid``          1      in    south    355 ps                              -
``adc_ovr``            32     in    south    lane k in bit k; 355 ps             -
``cor_data``           320    out   north    lane k in bits 10k+9..10k; 445 ps   0
``cor_valid``          1      out   north    445 ps                              0
``cor_ovr``            32     out   north    445 ps                              0
``ring_clk``           1      in    west     ring clock, 10 ns                   -
``ring_rst_n``         1      in    west     asynchronous, active low            -
``ring_node_id``       2      in    west     static                              -
``ring_in_valid``      1      in    west     45% of ``ring_clk``                 -
``ring_in_data``       16     in    west     45% of ``ring_clk``                 -
``ring_out_valid``     1      out   west     45% of ``ring_clk``                 0
``ring_out_data``      16     out   west     45% of ``ring_clk``                 0
``link_active``        1      in    west     45% of ``clk``                      -
``scan_en``            1      in    east     45% of the shift clock              -
``test_mode``          1      in    east     static in each mode                 -
``scan_in``            40     in    S, E     45% of the shift clock              -
``scan_out``           40     out   S, E     45% of the shift clock              0 (func)
=====================  =====  ====  =======  ==================================  ========

The south and north buses are in lane order, lane 0 at the west end. The
tiles' chains (``scan_in`` and ``scan_out`` 0 to 31) have their ports on
the south edge (S) under the middle of their tile, chains 4t to 4t+3 under
tile t; the top's own chains (32 to 39) on the east edge (E).

``cor_data``, ``cor_valid`` and ``cor_ovr`` come from the tiles' q registers.
They are 0 from the second rising edge of ``clk`` after ``rst_n`` falls,
because the tile's own reset register follows the synchronizer by one edge.
They stay 0 until cycle r + 14, the output of sample r + 3, where r is the
first cycle with ``rst_n`` high (Puppis-TIAC specification, section 4.4).
``ring_out_valid`` and ``ring_out_data`` are 0 from the first rising edge of
``ring_clk`` after ``ring_rst_n`` falls. ``scan_out`` is tied to 0 in the
RTL. After scan stitching each bit is the last flop of its chain while
``test_mode`` is 1 (shift and capture), and 0 while ``test_mode`` is 0: the
top's ECO stage puts an AND2 with ``test_mode`` ahead of each
``scan_out`` port buffer. A chain can end on a register without reset, so
without the gate a scan output could stay unknown in functional mode.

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
The design is built with ``N_STAT`` = 2.

2.2 Timing relations
--------------------

- The q outputs are 0 while ``q_valid`` is low.
- ``ctl_commit`` high in cycle c: the offset, gain and skew of all four lanes
  switch from the active set to the shadow set so that the sample of cycle
  c+1 and later samples use the new set at every stage. In ``tiac_coef`` the
  active set loads at the edge that ends c+1, the gain stage copy at the edge
  that ends c+2 and the skew stage copy at the edge that ends c+4.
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
  valid bits, the sums and read-out registers, and sets the active and shadow
  coefficients of every lane to offset 0, gain 8192 (1.0) and skew 0. In
  reset ``rd_data``, ``q_data``, ``q_valid``, ``q_ovr``, ``nb_q0_out`` and
  ``nb_q3_out`` are 0. ``scan_out`` is tied to 0 in the RTL.

3. Register ring
================

3.1 Protocol
------------

The ring carries packets of two 16-bit words on consecutive ``ring_clk``
cycles, with ``ring_in_valid`` high for both. The first word is the header,
the second the data. A word that follows a header is its data word, and a
cycle with ``ring_in_valid`` low ends any packet.

==========  =============================================================
header bit  meaning
==========  =============================================================
15:14       node (compared with ``ring_node_id``)
13          write
12          response
11:0        register address
==========  =============================================================

A node forwards every packet that is a response or names another node,
whole, in order and unchanged. It takes a request that names it off the ring
and later sends a response: the header with bit 12 set, and as data the read
value (a write returns the written value, all 16 bits; an access acknowledged
in compute reset returns 0, a write too). The response header waits for a
cycle with ``ring_in_valid`` low and leaves in the next cycle, the data word
one cycle after it. The ring master keeps one request outstanding at a time.
A request that reaches a node while the node is still serving one is
dropped.

A forwarded word leaves one ``ring_clk`` cycle after it arrives. A word to
forward that arrives in the SEND_DATA cycle (``state`` = SEND_DATA, the cycle
in which the own response header is on ``ring_out_data`` and the data word
is loaded behind it) is held for one cycle in a one-word skid (``response``,
marked by ``skid_valid``) and leaves two cycles after it arrives. Every
following word of back-to-back forwarded traffic also leaves two cycles after
it arrives. The skid empties at the first input cycle that brings no word to
forward, so the delay of a forwarded word is two cycles at most and does not
grow. Release 1.3 has no skid: a header that arrives in the SEND_DATA cycle
is lost and its data word leaves alone, one cycle after it arrives (finding
F-1).

The node's ring side is reset by the internal ring reset ``ring_rst``, which
comes from ``ring_rst_n`` through the two-flop synchronizer
``u_ring_rst_sync`` of ``tiac_top``. ``ring_rst`` rises asynchronously when
``ring_rst_n`` falls, and falls after the second ``ring_clk`` edge that
samples ``ring_rst_n`` high. With q the first ``ring_clk`` cycle at whose
ending edge ``ring_rst_n`` is high, ``ring_rst`` is high to the end of cycle
q+1 and low from cycle q+2. The node ignores ``ring_in_valid`` while
``ring_rst`` is high, and ``ring_out_valid`` is low from the first
``ring_clk`` edge after ``ring_rst_n`` falls to the end of cycle q+2.
Framing starts at the end of the ring reset: the first word with
``ring_in_valid`` high in cycle q+2 or later is a header. A data word in q+2
whose header came in q+1 is therefore taken as a header and served or
forwarded as one. The ring master must not send a packet across the end of
a ring reset. A rise of ``ring_rst_n`` that misses the synchronizer's
recovery time can move q one cycle later. A master that keeps
``ring_in_valid`` low through the second ``ring_clk`` cycle after the cycle
in which ``ring_rst_n`` rises meets the rule in either case.

Let h be the ``ring_clk`` cycle in which a request header is on
``ring_in_data``, with the data word in h+1 and the input idle afterwards.
The node's response times are given below.

=========================================  ===================================
register                                   response on ``ring_out_data``
=========================================  ===================================
ID, CTRL, STEP, AVG                        header in h+4, data in h+5; a
                                           write takes effect at the edge
                                           that ends h+2
every address from 0x004 up, used or not   header in h+7 or h+8 (crossing
                                           phase) when the access is not
                                           held; an access held by an update
                                           and a following ring commit adds
                                           at most 140 cycles of ``clk``
=========================================  ===================================

The node takes the next request from the cycle in which its response data
word leaves. The bench allows 1,000 ``ring_clk`` cycles for a response.

3.2 Registers
-------------

Registers are 16 bits wide. Unused bits read 0. The reset values below are
those of the RTL registers named in the last column (module ``tiac_ring`` for
addresses 0x000 to 0x003, ``tiac_seq`` for the others).

========  ===========  ====  ======  ===================================  ==============================
address   name         acc   reset   function                             RTL register
========  ===========  ====  ======  ===================================  ==============================
0x000     ID           RO    0x7AC1  identification                       constant ``ID_VALUE``
0x001     CTRL         RW    0x0007  [0] adapt_o, [1] adapt_g,            ``ctrl`` (``CTRL_RESET``)
                                     [2] adapt_s
0x002     STEP         RW    0x0444  [3:0] mu_o, [7:4] mu_g,              ``step`` (``STEP_RESET``)
                                     [11:8] mu_s
0x003     AVG          RW    0x0004  [3:0] K                              ``avg`` (``AVG_RESET``)
0x004     CMD          WO    0       [0] commit request, [1] spur pass    ``commit_pending``,
                                     start; reads 0                       ``spur_wait``
0x005     STATUS       RO    0x0008  [0] link up, [1] update busy,        ``status``
                             +link   [2] spur busy, [3] clear busy,
                                     [4] newest bank, [5] held bank,
                                     [6] bank held, [7] commit pending
0x006     WINDOWS      RO    0       windows closed, modulo 2^16          ``count_windows``
0x007     COMMITS      RO    0       commits, modulo 2^16                 ``count_commits``
0x008     OVERLOADS    RO    0       valid cycles with any overload       ``count_overloads``
                                     flag, modulo 2^16
0x100+4k  COEF_O(k)    RW    0       offset of lane k (10 bits, sign      ``master_offset[k]``
                                     in 9)
0x101+4k  COEF_G(k)    RW    0x2000  gain of lane k (14 bits)             ``master_gain[k]``
0x102+4k  COEF_S(k)    RW    0       skew of lane k (12 bits, sign        ``master_skew[k]``
                                     in 11)
0x200+    LTS(k,q,w)   RO    0       long-term sum, lane k, quantity q,   SRAM word; ``holding``
16k+4q+w                             word w (w = 0: bits 15:0, 1: 31:16,
                                     2: 45:32 sign-extended)
0x400+    SPUR(q,b)    RO    0       spur energy of quantity q, bin b     ``results`` in ``tiac_spur``
16q+b                                (b = 1..16)
========  ===========  ====  ======  ===================================  ==============================

Quantity q is 0 for S1, 1 for S2 and 2 for C. CTRL, STEP and AVG live in the
ring domain, are reset by ``ring_rst_n`` and reach the compute domain through
a synchronized handshake. Their compute-domain copies (``settings_compute``
in ``tiac_ring``) are reset by ``rst_n`` to the same values, 0x0007, 0x0444
and 0x0004. All other registers live in the compute domain and are reset by
``rst_n``. The ID holds ``ring_node_id`` in no bit.

STATUS reads 0x0008 plus the link bit while the SRAM clear runs, cycles r+3
to r+34, and 0x0000 plus the link bit after it. Bit 0 is ``link_active``
registered once (``link_q``), which has no reset. Bit 1 is high while an
update or a ring commit runs (``active``). While bit 6 is low, bit 5 keeps
the bank of the latest pass (0 after reset).

The LTS words read 0 once the SRAM clear has ended. Words 1 and 2 read bits
45:16 of the holding register ``holding``, which the compute reset clears.
They read 0 after the power-up reset and after every compute reset until the
first word-0 read. Release 1.3 does not reset ``holding``: words 1 and 2 read
before the first word-0 read return an undefined value after power-up, and
the snapshot from before the reset after a compute reset (finding F-2).

3.3 Register access details
---------------------------

- Reading COEF returns the rounded master value, the value that a broadcast
  would carry: (m + 128) >>> 8, saturated. It equals the tile's active
  coefficient only after a commit has carried it.
- Writing COEF sets the master value to the written value times 256. A write
  changes only the addressed field of the lane's set. Address 0x103+4k reads
  0 and a write to it has no effect.
- Reading LTS word 0 (w = 0) copies all 46 bits of the word from the newest
  bank into a holding register and returns bits 15:0. Words 1 and 2 read that
  holding register, whatever lane and quantity their address names. Before
  the first word-0 read after a reset they read 0 (release 1.3: section 3.2).
  Quantity q = 3 and word w = 3 read 0 and load nothing.
- SPUR(q,b) at 0x400 + 16q + b returns result 16q + b - 1 of the latest
  pass. Address 0x410 is SPUR(0,16) and 0x420 is SPUR(1,16). Addresses 0x400
  and 0x431 to 0x43F read 0.
- Every other address reads 0. A write to a read-only or unused address has
  no effect and returns the written value.

4. Update and commit schedule
=============================

The cycle relations of section 5 refer to the events below. W is the port
cycle of the last accepted sample of a window, and s = W+21 is the cycle of
``seq_start``. The update counter ``tick`` of ``tiac_seq`` reads k in cycle
s+k. An edge "at" a cycle is the rising edge that ends it.

==============  ===============================================================
cycle           event (RTL signal)
==============  ===============================================================
W+2             the window closes (``close_now`` in ``tiac_ctl``)
W+3             ``cnt_window``; WINDOWS counts at the edge at W+3
W+5             ``ctl_wend`` at the tiles
W+21            ``seq_start``; settings, ``read_bank`` and ``write_bank``
                sampled at the edge at W+21; the tiles' ``rd_data`` holds the
                closed window
W+22 .. W+122   ``active`` (STATUS bit 1), ticks 1 to 101
W+29 .. W+60    SRAM reads of the update (``lts_read``, ticks 8 to 39)
W+32 .. W+63    masters of lanes 0 to 31 read for the step (at the edge at
                tick 11+n)
W+33 .. W+64    SRAM writes of lanes 0 to 31 (``sram_wen``, ticks 12 to 43)
W+34 .. W+65    stepped masters written (at the edge at tick 13+n)
W+65            ``newest_bank`` changes at the edge at W+65 (tick 44)
W+66 .. W+97    masters read for the broadcast (at the edge at tick 45+n)
W+68 .. W+99    re-centred masters written (at the edge at tick 47+n)
W+69 .. W+100   ``cb_valid``, lane n in cycle W+69+n
W+101           last cycle of ``seq_busy`` from the update (tick 80)
W+120           first port sample corrected by the new set
W+122           ``ctl_commit`` at the tiles; COMMITS counts at the edge at
                W+122; last active tick
W+123           first cycle in which a held COEF or LTS access is taken
==============  ===============================================================

A ring commit runs the broadcast part alone. With ``commit_launch`` in cycle
x, ``active`` is high from x+1 to x+37 (ticks 44 to 80), ``cb_valid`` from
x+5 to x+36, ``seq_commit_req`` in x+37 and ``ctl_commit`` in x+38. Port
sample x+36 is the first of the new set. ``commit_launch`` needs a pending
request, ``link_idle``, no update or SRAM clear running, no register access in
progress (``acc_stage`` = 0) and no ``seq_start`` in the same cycle.
``link_idle`` is high from cycle d+17 when ``link_active`` is low from port
cycle d on.

The request (``commit_pending``, STATUS bit 7) is cleared at the edge at
``commit_launch``. ``tiac_ctl`` gives ``ctl_commit`` only when
``seq_commit_req`` meets ``link_idle`` high (``commit_ring``). When it meets
``link_idle`` low, because the link returned before the commit, and no
window update's ``seq_start`` falls in x+36 or x+37 (``commit_mode`` high
and ``seq_start`` low in x+37), the request is set again at the edge at
x+37.
It is then launched again as soon as the conditions above hold, or merged
into the next window update with the link up. COMMITS counts it once, at the
``ctl_commit`` that carries it out. With no CMD commit written meanwhile,
STATUS bit 7 reads 0 from x+1 to x+37 and 1 from x+38 until the relaunch y
(0 from y+1) or the next ``seq_start`` (0 from W+22). Release 1.3 does not
set the request again: the commit is lost, COMMITS does not count it and
STATUS bit 7 stays 0 (finding F-3).

5. Requests that meet
=====================

The tables below give, for every place where two requests can meet on one
address or resource, the RTL module and signal, the cycle relation and the
result. "Order free" means that both requests complete with a correct result
in either order. A register access is taken by ``tiac_seq`` in the cycle of
``acc_take``; it runs ``acc_stage`` 1 to 4 in the next four cycles and
acknowledges in the fifth. A COEF write lands in the master at the edge that
ends take+2.

5.1 At the ring node
--------------------

The cases below meet at the ring node ``tiac_ring`` (``state``,
``ring_out_valid``, ``ring_out_data``).

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - case
     - cycle relation
     - result
   * - Two requests to this node, one after the other
     - second header in or after the cycle in which the first response's
       data word leaves
     - Served in order. The effect of the first (a write) is in place before
       its response leaves, so the second sees it.
   * - A request to this node while it serves one
     - header while ``state`` is not IDLE
     - Both words are dropped. No response is sent and nothing is forwarded.
   * - A packet for another node, or a response, while this node serves one
     - any cycle except the SEND_DATA cycle and the skid below
     - Forwarded one cycle later, unchanged. The own response header waits
       for a cycle with ``ring_in_valid`` low.
   * - A packet for another node, or a response, whose header arrives in the
       cycle after the idle cycle that released the own response header
       (``state`` = SEND_DATA)
     - header in that cycle
     - The own data word leaves first. The header waits one cycle in the
       skid and leaves two cycles after it arrives, its data word one cycle
       later, unchanged and in order. With a local request header in h, the
       response header leaves in h+4 and the data word in h+5; a header for
       another node that arrives in h+4 leaves in h+6 and its data word
       (arriving in h+5) in h+7. Release 1.3: the own data word takes the
       output, the other header is lost and its data word leaves alone in
       h+6 (finding F-1).
   * - Back-to-back forwarded words after the SEND_DATA cycle
     - a word to forward in every input cycle from the SEND_DATA cycle on
     - Each word leaves two cycles after it arrives, in order. The skid
       empties at the first input cycle that brings no word to forward (an
       idle cycle, a header for this node or the data word of a packet not
       forwarded); the word that it holds leaves in the next cycle, and later
       words leave one cycle after they arrive. A request header for this
       node that ends the skid finds ``state`` IDLE and is served.
   * - A packet of one word (``ring_in_valid`` low after the header)
     - any
     - For this node it is ignored without a response. For another node the
       word is forwarded alone.
   * - A packet whose header falls in ring reset and whose data word follows
       its end
     - header in q+1 or earlier, data word in q+2, the first cycle with
       ``ring_rst`` low (section 3.1)
     - The data word is taken as a header. It is served as a request when it
       names this node and forwarded as a header otherwise, with the next
       word as its data word. The ring master must not send a packet across
       the end of a ring reset (finding F-5).

5.2 Register access against the sequencer
-----------------------------------------

The cases below meet in ``tiac_seq`` on the master coefficients, the counters
and the command register. Accesses to 0x100 to 0x17F and 0x200 to 0x3FF,
unused addresses included, need the engine (``acc_needs_engine``). They are
taken only with ``engine_free`` (no ``active``, no ``clear_busy``) and no
``commit_launch`` in the same cycle. Every other compute-domain access is
taken at once.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - case
     - cycle relation
     - result
   * - COEF write against the window update of the same coefficient set
     - taken in cycle W+21 or earlier
     - The write is in the master before the update reads it (W+32+k for
       lane k). The update steps from the written value when the lane is
       measured and the quantity enabled, re-centres it, and commits the
       result at W+122.
   * -
     - request present from W+22 to W+122
     - Held. Taken from W+123, in the master at take+2. It replaces the
       update's value of that field; the other two fields keep the update's
       values. It reaches the lanes at the next commit, and the next update
       steps and re-centres from it. To commit a written value unchanged,
       clear the CTRL bit of its quantity first.
   * - COEF read against the window update
     - taken in W+21 or earlier; or held from W+22 to W+122
     - Returns the value before the update; or, when held, the stepped and
       re-centred value after it.
   * - COEF access against a ring commit
     - ``commit_launch`` and ``acc_take`` in the same cycle; or a COEF
       request during the commit's ``active`` cycles x+1 to x+37
     - The launch goes first and the access is held until x+38, so a write
       is not in that commit. A write taken before the launch is in it,
       because the launch waits for ``acc_stage`` = 0.
   * - Any access taken in the ``seq_start`` cycle W+21
     - ``acc_take`` and ``seq_start`` in the same cycle
     - Completes in W+22 to W+25, before the update's first SRAM read (W+29)
       and first master read (W+32). A COEF or LTS access sees the values
       before the update.
   * - COEF or LTS access during the SRAM clear after reset
     - ``clear_busy`` from the reset to cycle r+34
     - Held; taken from r+35.
   * - Settings write (CTRL, STEP, AVG) against an update start
     - the compute copy changes within 12 ``ring_clk`` cycles of the
       request header; the update samples it at the edge at W+21
     - Order free. An update uses the copy as it stands in cycle W+21.
   * - CMD commit request against ``seq_start``
     - CMD at ``acc_stage`` 1 in cycle W+21
     - The request stays pending (its set wins over the clear at
       ``seq_start``). The next window update or a ring commit serves it.
   * - CMD commit request during a ring commit
     - ``acc_stage`` 1 in x+1 to x+37
     - Pending again; a second ring commit launches after the first, at
       least 38 cycles later. COMMITS counts both. When the link returns
       before the first commit's ``seq_commit_req``, the first gets no
       ``ctl_commit`` and the one relaunch serves both requests. The same in
       release 1.3.
   * - Counter read against its increment
     - read value taken at ``acc_stage`` 4; WINDOWS counts at the edge at
       W+3, COMMITS at the edge at the ``ctl_commit`` cycle, OVERLOADS at the
       edge at n+2 for port sample n
     - Order free. The read returns the count before an increment at the
       same edge.
   * - STATUS read
     - value taken at ``acc_stage`` 4
     - The bits as they stand in that cycle. Bit 7 (``commit_pending``) is
       set at the edge that ends ``acc_stage`` 1 of a CMD commit write and
       cleared at the edges at ``commit_launch`` and ``seq_start``. It is
       also set at the edge at x+37 of a ring commit whose
       ``seq_commit_req`` meets ``link_idle`` low with no window update
       started in x+36 or x+37 (section 4); release 1.3 does not set it
       there.

5.3 Long-term sums, banks and the spur pass
-------------------------------------------

The cases below meet on the six SRAMs and their shared read address
(``sram_ren``, ``sram_raddr``, ``sram_wen`` in ``tiac_seq``), on
``newest_bank`` and on the spur results. Read priority is the update's
``lts_read``, then the ring's ``ring_read``, then the spur's ``sp_rd_req``.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - case
     - cycle relation
     - result
   * - LTS read against the bank swap
     - swap at the edge at W+65, inside the held span W+22 to W+122
     - A read never meets the swap. A read taken in W+21 or earlier uses the
       bank latched at the take (``acc_bank``) and reads it at take+1, before
       the update's first write (W+33); it returns the sums before the
       update. A held read, taken from W+123, returns the new sums.
   * - LTS word 0, then words 1 and 2, with an update in between
     - any
     - Words 1 and 2 return the snapshot of word 0, so the three words are
       one 46-bit value.
   * - LTS read against a spur read
     - ``ring_read`` and ``sp_rd_req`` in the same cycle
     - Order free. The spur read waits one cycle. Both complete with the
       values of their own bank.
   * - Update reads against spur reads
     - ``lts_read`` from W+29 to W+60
     - The spur's reads (``sp_rd_gnt``) wait during the update's 32 SRAM
       read cycles, W+29 to W+60, and are granted in the rest of the update
       (W+22 to W+28 and W+61 to W+122). The pass lasts at most 32 cycles
       longer for every update that it overlaps. Its results do not change,
       because the pass holds a bank that the update never writes (below).
       The Puppis-TIAC architecture (Top, read ports) says that spur reads
       stall during the whole update; this text holds (finding F-4).
   * - Spur start against an update
     - start written from W+22 to W+122
     - ``spur_start`` (``spur_wait`` and not ``active``) waits. The pass
       starts from W+123 and holds the bank written by the update.
   * -
     - ``spur_start`` in W+21 or earlier
     - The pass holds the newest bank of the previous update. The update
       sees no held bank at W+21, reads that bank and writes the other one.
   * - Update against a running pass
     - pass busy at W+21 (``spur_hold``, ``spur_bank``)
     - The update reads the newest bank. It writes the other bank, or the
       newest bank in place when the other one is held. The held bank is
       never written. In place, each word is read 4 cycles before it is
       written.
   * - Spur start during a pass
     - CMD bit 1 at ``acc_stage`` 1 while ``spur_busy`` is high
     - Ignored. A start written while an earlier start still waits is
       merged with it.
   * - SPUR read during a pass
     - value taken at ``acc_stage`` 4
     - Order free per result. Results are written in the order q, b; a result
       not yet written by the pass reads its value from the previous pass.
       STATUS bit 2 tells whether a pass runs.
   * - Spur pass during the SRAM clear after reset
     - clear writes lane k at r+3+k; the earliest pass reads lane k at
       r+7+k
     - The pass reads cleared words; all its results are 0.

5.4 Commits and the link
------------------------

The cases below meet on the commit strobe (``commit_now`` in ``tiac_ctl``),
the clock gate enables and the tiles' shadow registers.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - case
     - cycle relation
     - result
   * - Window commit against a link drop
     - ``link_active`` low from port cycle d, with W at or before d-2
     - The commit comes at W+122 whatever d is. ``update_active`` holds the
       feed, tile and sequencer gates to W+121, and 16 cycles of drain
       follow, so the tiles load the active set (W+123), gain (W+124) and
       skew (W+126) with their clocks running. Samples from d on are invalid,
       so no valid sample is split between two sets.
   * -
     - link drop before the window closes
     - Samples d-1 and later are not accepted. The window stays open and
       continues after the link returns.
   * -
     - link returns before W+120
     - Sample W+120 is the first of the new set, as with the link up.
   * - Ring commit with the link down
     - request pending and ``link_idle`` (from d+17)
     - Launched at once when no update runs; ``ctl_commit`` at x+38. An
       update that runs is finished first.
   * - Ring commit with the link up
     - request pending at ``seq_start``
     - Merged into that window update, whose broadcast carries all 32
       masters as they stand after the step.
   * - Link returns during a ring commit's broadcast
     - ``link_active`` high in any cycle from x+20 to x+35
     - ``link_idle`` is low in x+37, so no ``ctl_commit`` follows. The
       request is pending again from x+38 (section 4). It is launched again
       in the first cycle y from x+38 on that meets the launch conditions
       (``link_idle`` high, no update running, ``acc_stage`` = 0), with
       ``ctl_commit`` in y+38, or merged into the next window update with
       the link up, which commits at W+122. COMMITS counts it once, at that
       ``ctl_commit``. Release 1.3: the request is not pending any more,
       COMMITS does not count it and the masters reach the lanes at the next
       window commit (finding F-3). With the link up from x+36 on,
       ``ctl_commit`` comes at x+38 and sample x+36 is the first of the new
       set.
   * - Window update starting during a ring commit's broadcast
     - ``seq_start`` in x+1 to x+35
     - ``seq_start`` restarts the counter in update mode and
       ``seq_commit_req`` does not rise. The ring commit gives no
       ``ctl_commit``. The window update broadcasts all 32 lanes and commits
       at W+122.
   * -
     - ``seq_start`` in x+36 or x+37
     - ``seq_commit_req`` still rises in x+37, because it is registered from
       tick 79 in x+36. With ``link_active`` low in every port cycle from
       x+20 to x+35, ``link_idle`` is high in x+37: the ring commit's
       ``ctl_commit`` comes at x+38, the window update's at W+122, and
       COMMITS counts both. Otherwise no ``ctl_commit`` comes at x+38, and
       the request is merged into the window update, which carries all 32
       masters: it is not set again, since ``commit_mode`` is low in x+37
       after a ``seq_start`` in x+36, and ``seq_start`` is high in x+37 in
       the other case. Release 1.3: the same.
   * - Shadow write against a commit in the tile
     - ``cb_valid`` and ``ctl_commit`` in the same cycle
     - The write is not in the committed set. The sequencer keeps 22 cycles
       (window update) or 2 cycles (ring commit) between the last
       ``cb_valid`` and ``ctl_commit``.
   * - Two commits
     - window commits at least 375 cycles apart; a ring commit at least 38
       cycles from any other commit
     - Always more than the 4 cycles that ``tiac_coef`` needs.

5.5 Resets
----------

The cases below meet on the access handshake, the settings crossing and the
framing of ``tiac_ring`` (``acc_req``, ``ack_compute``, ``withdrawn``,
``toggle_compute``, ``header_last``). q is the first ``ring_clk`` cycle at
whose ending edge ``ring_rst_n`` is high (section 3.1).

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - case
     - cycle relation
     - result
   * - Ring access against a compute reset
     - request seen in any cycle of the internal compute reset
     - Acknowledged in reset with data 0. An effect that an earlier stage
       of the access had taken is undone by the reset. The access registers
       take the reset one ``clk`` edge after the domain (Puppis-TIAC unit
       interfaces, section 7), so an access that the sequencer acknowledged
       in the cycle in which the reset asserts completes with its answer.
   * - Access in the first cycles after a compute reset
     - request raised after the reset ends, or seen low since
     - Served. COEF and LTS accesses wait for the clear, to r+35.
   * - Ring reset during an access
     - ``ring_rst`` while ``acc_req`` is high
     - The compute side finishes the access (a write takes effect) without
       an acknowledge, and the node sends no response. A request raised
       after the reset is served on its own.
   * - Ring reset against the node's framing and output
     - ``ring_rst`` high from the fall of ``ring_rst_n`` to the end of q+1
     - Words in those cycles are ignored, and a word held in the skid is
       dropped. ``ring_out_valid`` is low from the first ``ring_clk`` edge
       after ``ring_rst_n`` falls to the end of q+2. The first word with
       ``ring_in_valid`` high in q+2 or later is a header.
   * - Access in the first cycle after a ring reset
     - request header in q+2, data word in q+3
     - Served as any request. A data word in q+2 whose header came in q+1
       is taken as a header instead (section 5.1, finding F-5).
   * - Ring reset against the settings copy
     - any
     - The compute copy takes 0x0007, 0x0444 and 0x0004 within 12
       ``ring_clk`` cycles after q. An update in between uses the old or the
       new copy (order free), each word whole: the snapshot register takes
       the reset one ``ring_clk`` edge after the node, at the same edge for
       every bit.
   * - Compute reset against the settings copy
     - any
     - The copy holds the reset values until the next snapshot, within one
       handshake round (at most 12 ``ring_clk`` cycles), then the ring
       values. No update can start before r+48+256.
   * - Compute reset against an update or a pass
     - any
     - Both stop. Masters, counters and spur results take their reset
       values, both banks of every SRAM are cleared from r+3 to r+34, and
       ``newest_bank`` is 0. Bits 45:16 of ``holding`` are 0, so LTS words
       1 and 2 read 0 until the next word-0 read (release 1.3: not reset,
       section 3.2).

6. Findings
===========

The cases below are places where the RTL of release 1.3 and the
specification (Puppis-TIAC requirements; Puppis-TIAC architecture) disagree,
or where that RTL has no defined outcome. Each names the RTL signal and its
line in the RTL of release 1.3. F-1 was seen in a simulation of
``tiac_ring`` alone (Icarus Verilog). The others are read from the RTL and
were not simulated. Release 1.4 fixes F-1 to F-3 by a functional ECO of the
top (``tiac_ring`` and ``tiac_seq``; the tile does not change) and settles
F-4 and F-5 in this text with the RTL unchanged. The release 1.4 outcomes in
sections 3 to 5 are read from the RTL of release 1.3 with the ECO's RTL patch
applied. The last column gives the state in release 1.4 and the sections that
state the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 18 42 14 20

   * - id
     - RTL
     - finding
     - severity
     - release 1.4
   * - F-1
     - ``tiac_ring.sv`` lines 227 to 235 (output register priority)
     - The response data word (``state`` = SEND_DATA) has priority over a
       forwarded header. A packet for another node whose header arrives in
       that cycle loses its header, and its data word leaves alone, so the
       next node frames it as a header. Section 3.1 says that every such
       packet is forwarded unchanged. Only the one-outstanding rule keeps
       the case away. In the simulation, with a local access whose header
       came in cycle h, a header for another node sent in the SEND_DATA
       cycle h+4 was lost, and its data word left alone in h+6.
     - low while the ring master keeps the rule
     - Fixed by the ECO: a one-word skid (``skid_valid``, ``response``).
       In the same case the header leaves in h+6 and its data word in h+7
       (sections 3.1 and 5.1).
   * - F-2
     - ``tiac_seq.sv`` lines 1026 to 1030 (``holding``)
     - The holding register of the LTS read has no reset. Words 1 and 2 read
       before the first word-0 read after power-up return an undefined value,
       and after a compute reset they return the snapshot from before the
       reset, although the long-term sums were cleared. The register table
       gives LTS a reset value of 0.
     - low
     - Fixed by the ECO: the compute reset clears ``holding[45:16]``
       (sections 3.2, 3.3 and 5.5).
   * - F-3
     - ``tiac_seq.sv`` lines 1041 to 1043 (``commit_pending`` cleared at
       ``commit_launch``); ``tiac_ctl.sv`` line 137 (``commit_ring`` needs
       ``link_idle``)
     - A ring commit launched with the link down is dropped when the link
       returns before its ``seq_commit_req`` (cycles x+20 to x+35). The
       request is no longer pending, COMMITS does not count it and STATUS
       bit 7 reads 0. The Puppis-TIAC specification, section 5.5, says the
       request is carried out while the link is down and merged into the
       next window update with the link up; this case is in neither. The
       masters reach the lanes at the next window commit.
     - low
     - Fixed by the ECO: ``commit_pending`` is set again when
       ``seq_commit_req`` meets ``link_idle`` low with no window update
       started in x+36 or x+37 (sections 4, 5.2 and 5.4).
   * - F-4
     - ``tiac_seq.sv`` line 1128 (``sp_rd_gnt``)
     - The Puppis-TIAC architecture (Top, read ports) says that spur reads
       stall during an update. The RTL stalls them only during the
       update's 32 SRAM read cycles (W+29 to W+60) and grants them in the
       rest of the update. The held bank is never written, so the results
       do not change.
     - none on function; text differs
     - Settled in the text: the RTL's grant is the specified behaviour
       (section 5.3).
   * - F-5
     - ``tiac_ring.sv`` lines 100 to 114 (``is_header``, ``header_last``)
     - The node's framing restarts at the end of ring reset. A data word in
       the first cycle after ``ring_rst`` falls is taken as a header, and is
       served or forwarded as one. The specification says only that the node
       ignores ``ring_in_valid`` in reset.
     - low; the ring master sends no packet across the end of a ring reset
     - Settled in the text: framing after ring reset and the ring master's
       rule are specified (sections 3.1, 5.1 and 5.5).
