=============================================
Source of the partition's scan-out crossing
=============================================

1. Entry
========

In the partition, the last scan chain (scan_out[11]) ends on ring-domain
flops behind the lockup latch scan_lockup_11, so its scan output is
launched by ring_clk and timed against clk. The configuration listed that
crossing with ``from = ["*"]``, which would also have taken any other
source that reaches a scan output, asynchronous inputs among them. The
entry now names the flops of u_ring alone.

The stitcher puts the 26 ring-domain flops (12 of u_fail_sync, 14 of
u_ring) after the latch in placement order and moves a synchronizer's
first stage off the end. Either a flop of u_ring or a stage_later flop
of u_fail_sync can therefore come last. The check fails a name that
matches no crossing, so only the module that holds the end is listed. A
layout whose chain ends on u_fail_sync fails the check, and the entry
must then be changed.

2. Runs
=======

Each run was ``signoff run signoff/alcyone_part.toml --only crossings -j 1``
on the synthesized netlist and the final DEF and GDS of partition routing
run 15 (final DEF sha256 494db166...), in which chain 11 ends on
``u_ring.reg_addr[2]``. The results are below.

===============================================  ======  ======================================
From                                             Result  Items
===============================================  ======  ======================================
``u_fail_sync.stage_later*``                     FAIL    1 unlisted crossing in func and in
                                                         bist; the entry matches no crossing
``u_ring.*`` and ``u_fail_sync.stage_later*``    FAIL    the second name matches no crossing
``u_ring.*``                                     PASS    7 of 7 items; other/u_ring.* takes
                                                         1 crossing
===============================================  ======  ======================================

The first run shows the too-narrow entry failing::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.reg_addr[2]
        (ring_clk) to scan_out[11] (clk).

The final run lists the crossing under the new entry, once in each
searched mode::

   func  u_ring.reg_addr[2]  ring_clk  scan_out[11]  clk  other/u_ring.*
   bist  u_ring.reg_addr[2]  ring_clk  scan_out[11]  clk  other/u_ring.*

Shift mode is not searched by the check. The crossing count stays 39, as
in the partition's whole run 5, where the chain ended on
``u_ring.ring_out[7]``.

3. Top level
============

The top has no entry of that kind. Its spine chain ends on a ring-domain
flop of the reset tree (``u_reset_tree.part_ring_rst[3]`` in top sign-off
run 6, ``u_reset_tree.part_ring_rst[2]`` in top routing run 14), and its
entry names ``u_reset_tree.*``. The core-domain flops of that module
cannot form a crossing into a clk-timed scan output, so the entry excepts
no other source. Its end can move with the placement as the partition's
can, since ``u_ring_spine.u_node.ring_out[7]`` stands one place before it
among the chain's 72 ring-domain flops. The entry is left as it is. On
top routing run 14, ``signoff run signoff/alcyone_top.toml --only
crossings`` passes 10 of 10 items (30 crossings), and other/u_reset_tree.*
takes the crossing from ``u_reset_tree.part_ring_rst[2]`` to scan_out[5].
