==================================
Placed timing of partition and top
==================================

1 Runs
======

Both levels were taken through detailed placement and timed at SS (setup)
and at SS and FF (hold), with ideal clocks, 5% derates on cells and nets, 10%
on the macros, 27 ps of setup and 8 ps of hold uncertainty, the root clock
gates in the netlist and the scan chains stitched. The placed target is a
setup slack of -44 ps or better (5% of the 888.9 ps period). The top reads
the partition through views written from the placed partition, one session a
corner, from constraints without driving cells.

The results of the last runs are listed below.

.. table:: Placed timing, functional mode

   ============== =========== ========== ========= ========= ======= =========
   Level          Setup WNS   Setup TNS  Hold SS   Hold FF   Cells   SLVT
   ============== =========== ========== ========= ========= ======= =========
   attn_segment   +59.0 ps    0          -8.2 ps   -10.0 ps  39,555  9.3%
   attn_cluster   +79.7 ps    0          +18.5 ps  -0.2 ps   20,362  1.5%
   ============== =========== ========== ========= ========= ======= =========

Hold is not repaired before the clock tree. With ideal clocks, paths from a
register straight into the next miss by up to the hold uncertainty, which
the tree and hold repair take up. Shift mode meets setup by over 1.3 ns at
both levels.

The worst setup paths are these:

.. code-block:: text

   Startpoint: u_value_reorder.lane_data[35]$_DFFE_PP_
   Endpoint: u_value_accumulator.product_magnitude[69]$_DFFE_PP_
                         778.9   data arrival time
                          59.0   slack (MET)

   Startpoint: u_merge.u_divider.quotient[3]$_DFFE_PP_
   Endpoint: u_merge.u_multiplier.partial_low[33]$_DFFE_PP_
                         745.1   data arrival time
                          79.7   slack (MET)

The partition's worst paths are the value path (reorder register to the
weight by value product) and the softmax table index. The top's worst are
the merge's reciprocal into its multiplier; they missed by up to 19 ps in
one placement and passed in the next, so the merge has little margin.

2 Top ports
===========

The first top run missed by 10.8 ps on ``scan_out[2]``, a functional-mode
path from ``u_seg0``'s last scan flop across the die to the south edge.
Scan ports carry nothing in functional mode, so they now get a token
budget there (100 ps) and are timed in shift mode with 4 ns.

After that change a run missed by 75.6 ps on ``query_ready``,
``fill_ready`` and ``out_valid``. These paths start at ``rst_n``: its
assertion clears the core reset synchronizer and drops the ready and valid
outputs at once, across the die from the south edge. That assertion has no
clock edge, so the path is now bounded from pin to pin to one core period on
top of the output budget, with no hold check, and ``presetn`` is bounded
into the core clock like a crossing.

.. table:: Top setup before and after the port budgets

   =================================== ============ ============
   Run                                 Setup WNS    Setup TNS
   =================================== ============ ============
   Scan ports at 444 ps                -10.8 ps     -18.8 ps
   Token scan budget, rst_n clocked    -75.6 ps     -264.7 ps
   rst_n assertion bounded pin to pin  +79.7 ps     0
   =================================== ============ ============

3 Open
======

No clock tree, routing or extraction was run, so these figures rest on
placement estimates and ideal clocks. Setup at the top moved by up to
60 ps between placements that changed only constraints on other paths.
