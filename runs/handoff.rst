=================================================
Hand-off views and MBIST on the final netlists
=================================================

1 Hand-off views
================

``make handoff FINAL_STAGE=11_final FLOW_THREADS=3`` wrote both levels' sets
from the last routed layouts, segment-route-6 and cluster-route-13, and read
each back in a timer session of its own (segment-handoff-1 and
cluster-handoff-1). Both read-backs passed, and the whole target took one
minute. The partition's Liberty views and abstract came out byte for byte
the same as those that the top's flow used. The top's are new: 912 signal
pins in its Liberty views, and the same with VDD and VSS in its abstract.

Each read-back times its scenes, with the hand-off SDC of each mode. The
top's scenes use the partition's Liberty views, so they time the top's own
paths and the ports of the partitions. The figures are listed below.

.. table:: Read-back timing (segment-handoff-1, cluster-handoff-1)

   ========= ============================ ============================
   Scene     Partition setup / hold (ps)  Top setup / hold (ps)
   ========= ============================ ============================
   func SS   +40.0 / +31.9                +31.3 / +30.1
   func TT   +194.4 / +18.5               +146.3 / +19.2
   func FF   +249.6 / +10.6               +203.0 / +9.1
   shift SS  +5654.2 / +31.9              +1388.0 / +30.1
   shift TT  +5749.5 / +18.5              +1549.8 / +19.2
   shift FF  +5804.7 / +10.6              +1642.2 / +9.1
   ========= ============================ ============================

The functional figures at SS and FF are those of the routed timing of
segment-route-6 (+40.0 ps, +10.6 ps) and cluster-route-13 (+31.3 ps,
+9.1 ps), so the written SDC holds the constraints as the flow read them.
The sessions that wrote the top's Liberty views warned that path exceptions
with a ``-to`` or ``-through`` list are left out of the model.

``make test-handoff`` then failed the read-back on each broken copy, as it
must. The cases and what stopped each are listed below. The excerpts are
kept in ``tools/logs/handoff.txt``.

.. table:: Read-back on broken views

   ======== ============ ====================================================
   Case     Level        Stopped by
   ======== ============ ====================================================
   liberty  partition    ``FAULT: Liberty attn_segment_tt lacks 1 ports of
                         the netlist, first clock_on``
   liberty  top          the timer's warning that the TT view's arc to
                         ``clock_enable`` meets no pin of the linked cell
   spef     partition    the timer's warning that ``no_such_net`` is named
                         otherwise in the netlist
   sdc      partition    the timer's warning that ``no_such_port`` is not
                         found
   ======== ============ ====================================================

2 MBIST on the final netlists
=============================

``make mbist-final FINAL_STAGE=11_final`` ran the MBIST testbench on the top's
final netlist of cluster-route-13 with the final netlist of segment-route-6
in all four partitions (cluster-mbist-1), with three simulator threads. The
clean run passed: MBIST started over APB, done was read back 2,688 core
cycles after the start write, and all 36 fail flags read 0. Each run took
5 s, and the run ended after 2,997 core cycles, 2,664.4 ns of simulated
time.

.. code-block:: text

   APB read  0x0c STATUS 0x00000001 pslverr 0
   APB write 0x14 MBIST_START 0x00000001 pslverr 0
   APB read  0x0c STATUS 0x00000009
   MBIST done seen after 2688 core cycles, 2390.0 ns from the start write
   APB read  0x18 MBIST_FAIL0 0x00000000 pslverr 0
   APB read  0x1c MBIST_FAIL1 0x00000000 pslverr 0
   APB read  0x10 ERROR 0x00000000 pslverr 0
   MBIST PASS fail flags 0x000000000 as expected

The fault run, with bit 17 of word 90 stuck at 1 in bank 5 of u_seg2
(macro 21), failed, and with it the target. The memory model of this
revision has no fault plusargs yet, so every flag read 0:

.. code-block:: text

   APB read  0x18 MBIST_FAIL0 0x00000000 pslverr 0
   MBIST FAIL fail flags 0x000000000, expected 0x000200000
   FAIL MBIST final attn_cluster: the fault run did not report as expected

To try the harness itself, the same target ran with a stand-in memory model
kept outside the repository, which takes the same four plusargs. Its fault
run read ``MBIST_FAIL0 0x00200000`` and passed. Given macro 20 as the
expected one instead, it failed on ``fail flags 0x000200000, expected
0x000100000``, and a fault string that names all four partitions' bank 5
was refused before any run.

With the repository's memory model, which now takes the four plusargs, the
target ran again on the same two 11_final netlists, with one simulator
thread (cluster-mbist-2). Both runs passed, the clean run as before, and the
fault run read exactly the flag of macro 21:

.. code-block:: text

   APB read  0x18 MBIST_FAIL0 0x00200000 pslverr 0
   APB read  0x1c MBIST_FAIL1 0x00000000 pslverr 0
   MBIST fail flag of macro 21
   MBIST PASS fail flags 0x000200000 as expected
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

3 Open
======

- Neither target has run on the 12_final layouts. Both take
  ``FINAL_STAGE=12_final`` by default.
- The read-back compares the abstract with the netlist, not with the GDS.
