.. ============================================================================
.. units.rst : unit interfaces inside the top
.. ============================================================================

===================================
Puppis-TIAC unit interfaces
===================================

1. Units and clocks
===================

The top instantiates the units below. ``tiac_top`` holds the reset
synchronizers (``tiac_rst_sync``), the top's clock gates (``tiac_icg``) and
the output buffering; every other function sits in a unit. All resets inside
the units are synchronous and active high (``rst``), taken from the
synchronizer of their domain.

=============  =======================  =====================================
unit           clock                    function
=============  =======================  =====================================
tiac_feed      clk_free, clk_feed       input registers, feeders, nb exchange
tiac_ctl       clk_free                 time base, strobes, gate enables
tiac_seq       clk_seq                  sequencer, masters, SRAM arbiter,
                                        compute-side registers
tiac_sram x6   clk_seq                  wrapper of ``fakeregfile_32x46``
tiac_spur      clk_spur                 spur-bin monitor
tiac_ring      ring_clk_free, clk_free  ring node and both crossings
tiac_tile x8   clk (own root gate)      lanes, statistics, coefficients
=============  =======================  =====================================

``clk_free`` and ``ring_clk_free`` come from gates whose enable is tied high.
``clk_feed``, ``clk_seq`` and ``clk_spur`` come from gates enabled by
``tiac_ctl``. A gate's enable is a register output; the gate passes the
rising edge that ends the cycle after the register was set.

2. tiac_feed
============

=====================  ======  ===========================================
port                   dir     function
=====================  ======  ===========================================
adc_data[255:0]        in      from the ports
adc_valid, adc_ovr     in      from the ports
link_active            in      from the port
rst                    in      compute reset
in_good                out     good flag of the sample in the input
                               register (valid, no overload), combinational
                               from that register
in_valid               out     valid flag of the same sample
in_ovr_any             out     any overload flag of the same sample
link_q                 out     ``link_active`` in the input register
fd_data[t][95:0]       out     per tile, from feeder stage 2
fd_ovr[t][3:0]         out     per tile, from feeder stage 2
fd_valid[t]            out     per tile, from feeder stage 2
q0[t][9:0]             in      tile t's ``nb_q0_out``
nb_q0_in[t][9:0]       out     to tile t: q0 of tile t+1 through two
                               registers; tile 7 takes q0 of tile 0
                               through one register
q3[t][9:0]             in      tile t's ``nb_q3_out``
nb_q3_in[t][9:0]       out     to tile t: q3 of tile t-1 through two
                               registers; tile 0 takes q3 of tile 7
                               through three registers
=====================  ======  ===========================================

The input register and feeder stage 1 run on ``clk_free``. Feeder stage 1
holds zero data and zero overload flags for a sample that is not valid, and
during reset. Feeder stage 2, the wrap registers and the nb registers run on
``clk_feed``. Feeder stage 2 of tile 7's lanes 32..35 (lanes 0..3 of the
next sample) is loaded from the input register of lanes 0..3 through a
masking stage of its own, so it holds the sample one cycle newer than the
rest. Feeder stage 2 of tile 0's lanes -4..-1 holds lanes 28..31 of the
sample one cycle older. ``fd_valid`` is the valid flag of the own sample.

3. tiac_ctl
===========

=====================  ======  ===========================================
port                   dir     function
=====================  ======  ===========================================
rst                    in      compute reset
in_good, in_valid      in      from tiac_feed
in_ovr_any, link_q     in      from tiac_feed
clear_busy             in      SRAM clear running (tiac_seq)
seq_busy               in      update or ring commit running (tiac_seq)
seq_commit_req         in      pulse: ring commit broadcast done
acc_pending            in      ring access waiting (tiac_ring, clk side)
spur_pending           in      spur pass running or start waiting
fd_accept[7:0]         out     one register per tile
ctl_wend[7:0]          out     one register per tile
ctl_wnum[7:0]          out     one register per tile
ctl_commit[7:0]        out     one register per tile
ctl_clk_en[7:0]        out     one register per tile
seq_start              out     pulse: start the window update
seq_wnum               out     window number mod 2 of the closing window
link_idle              out     link down and datapath drained
en_feed, en_seq        out     gate enables (registers)
en_spur                out     gate enable (register)
cnt_window             out     pulse per closed window
cnt_commit             out     pulse per commit
cnt_ovr                out     pulse per cycle with an overload flag
=====================  ======  ===========================================

Timing, with W the last accepted sample of a window (the sample presented
at the ports in cycle W):

- the sample of port cycle n is on ``fd_data`` in cycle n+3;
- ``fd_accept`` for sample n in cycle n+4, ``ctl_wend`` (tagging W+1) in
  cycle W+5, ``ctl_wnum`` with every ``fd_accept``;
- ``seq_start`` in cycle W+21, which is the first cycle in which the tiles'
  ``rd_data`` holds the closed window;
- ``ctl_commit`` in cycle W+122, so that sample W+120 is the first of the new
  set. ``tiac_seq`` finishes its broadcast by cycle W+121;
- a ring commit: ``seq_commit_req`` in cycle c gives ``ctl_commit`` in cycle
  c+1, and only while ``link_idle`` is high;
- accept is 0 for samples W+1 to W+119, and for every sample presented
  before cycle r+48 after reset (r as in the specification).

The strobe registers of the eight tiles are replicated, one set per tile,
and are kept apart in synthesis.

4. tiac_seq
===========

=====================  ======  ===========================================
port                   dir     function
=====================  ======  ===========================================
rst                    in      compute reset
seq_start, seq_wnum    in      from tiac_ctl
link_idle              in      from tiac_ctl
seq_busy               out     update running, from ``seq_start`` to the end
                               of its broadcast; also a ring commit
seq_commit_req         out     pulse after a ring commit's broadcast
clear_busy             out     SRAM clear after reset (32 cycles)
rd_lane[1:0]           out     to all tiles
rd_data[t][RD_W-1:0]   in      from each tile
cb_valid, cb_tile      out     coefficient broadcast to all tiles
cb_lane, cb_data       out
sram ports             out/in  six tiac_sram instances, quantity q and
                               bank b
set_adapt[2:0]         in      settings, compute-domain copies
set_mu_o, set_mu_g     in      4 bits each
set_mu_s, set_k        in      4 bits each
acc_req                in      ring access (level until ``acc_ack``)
acc_write, acc_addr    in      12-bit address
acc_wdata[15:0]        in
acc_ack                out     one-cycle pulse
acc_rdata[15:0]        out     valid with ``acc_ack``
spur_start             out     level from a CMD write until the pass
                               is seen busy; waits while an update runs
spur_busy              in      a pass is running
spur_hold, spur_bank   in      the pass holds bank ``spur_bank``
newest_bank            out     bank holding the newest long-term sums
sp_rd_req              in      spur SRAM read request
sp_rd_q[1:0]           in      quantity
sp_rd_addr[4:0]        in      lane
sp_rd_gnt              out     grant, same cycle
sp_rd_data[23:0]       out     bits 45:22 of the word, the cycle after
                               the grant
sp_res_addr[5:0]       out     spur result select, 16q + b
sp_res_data[15:0]      in      the cycle after the select
cnt_window             in      counter pulses from tiac_ctl
cnt_commit, cnt_ovr    in
link_q                 in      for STATUS
=====================  ======  ===========================================

The sequencer keeps the 32 master sets in registers. It owns the compute
side of the register map (all addresses except 0x000 to 0x003).

5. tiac_sram
============

``clk``, ``ren``, ``raddr[4:0]``, ``rdata[45:0]``, ``wen``, ``waddr[4:0]``,
``wdata[45:0]``. A read with ``ren`` at an edge gives ``rdata`` after that
edge; ``rdata`` holds otherwise. A read and a write of one address at the
same edge read the old word. The wrapper drives both macro clocks from
``clk`` and ties the write mask high.

6. tiac_spur
============

=====================  ======  ===========================================
port                   dir     function
=====================  ======  ===========================================
rst                    in      compute reset
spur_start             in      level; ignored during a pass
newest_bank            in      latched as ``spur_bank`` at the start
spur_busy              out     a pass is running
spur_pending           out     busy, or a start is waiting
spur_hold, spur_bank   out
sp_rd_req, sp_rd_q     out     SRAM read request
sp_rd_addr             out
sp_rd_gnt              in
sp_rd_data             in
sp_res_addr            in
sp_res_data            out
=====================  ======  ===========================================

7. tiac_ring
============

=====================  ======  ===========================================
port                   dir     function
=====================  ======  ===========================================
ring_rst               in      ring-domain reset
rst                    in      compute reset (for the compute side)
ring_node_id[1:0]      in      static
ring_in_valid          in      from the port
ring_in_data[15:0]     in
ring_out_valid         out     registered
ring_out_data[15:0]    out     registered
set_adapt, set_mu_*    out     compute-domain copies of CTRL, STEP, AVG
set_k                  out
acc_req, acc_write     out     compute side of the access handshake
acc_addr, acc_wdata    out
acc_ack, acc_rdata     in
acc_pending            out     ``acc_req`` for the gate control
=====================  ======  ===========================================

CTRL, STEP and AVG are copied to the compute domain continuously by a
toggle handshake, so the copy follows a write or a compute reset within 12
``ring_clk`` cycles, and a ring reset within 12 ``ring_clk`` cycles after q
(the first ``ring_clk`` cycle at whose ending edge ``ring_rst_n`` is high).
An access to any address from 0x004 up crosses by a four-phase request and
acknowledge handshake, each through a two-flop synchronizer; the request's
fields are held stable while the request is high. The compute side acts only
on a request that it has seen low since its own reset ended.

The registers that the other domain reads (``req_ring``, ``settings_ring``
and ``toggle_ring`` on the ring side; ``ack_compute``, ``read_compute`` and
the access registers of their block on the compute side) take their
domain's crossing reset (``ring_rst_cross``, ``rst_cross``): the output
of one register of that domain without an asynchronous clear
(``tiac_rst_sync``, ``rst_n_cross``), which samples the synchronizer's
second stage. It asserts at the first edge after the reset's asynchronous
assertion, from a register of its own clock, so every bit of such a
register takes the reset at the same edge. ``rst_cross`` releases at the
same edge as ``rst``; ``ring_rst_cross`` one ``ring_clk`` edge after
``ring_rst``, since the ring's synchronizer has no copy stage and its first
stage feeds the second alone. ``toggle_compute`` takes ``toggle_seen`` in
and out of reset.

8. Rules settled during integration
===================================

- ``seq_busy`` also covers a waiting commit request, so the sequencer's gate
  stays open until the request is served.
- Accesses to 0x100 to 0x17F and 0x200 to 0x3FF, unused addresses included,
  need the engine. They are held while an update or ring commit runs (to
  s+101) and during the SRAM clear. Other addresses are served at once.
- The feed gate is also held open by a pending ring access, so that a ring
  commit's broadcast reaches the tiles. The spur gate opens for a ring access
  and for a spur pass.
- ``ctl_clk_en`` equals the feed gate's enable in the same cycle.
- The counter pulses come in cycle W+3 (window), with ``ctl_commit``
  (commit) and for valid samples only (overload).
- A ring response waits for a cycle with ``ring_in_valid`` low. When the ring
  domain is reset in mid-access, the compute side finishes the withdrawn
  access without acknowledging it.
