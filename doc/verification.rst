==============================
jewelry-attn verification plan
==============================

1 Testbench runs
================

The self-checking testbench (tb/attn_cluster_tb.sv) drives the block through
its ports only and compares every output beat with the reference model. Each
run is selected by a plusarg and ends with BENCH PASS or BENCH FAIL. A
watchdog ends a run that stops making progress.

.. table:: Testbench runs

   ==================== ==================================================== ==========================================
   Run                  Purpose                                              FIGURE lines
   ==================== ==================================================== ==========================================
   +test=sustained      Four full tiles, 32 back-to-back queries             cycles_per_query, lanes,
                                                                             full_load_start_ns, full_load_end_ns
   +test=idle           Idle with APB traffic                                idle_start_ns, idle_end_ns
   +test=one_partition  Only u_seg0 active                                   one_start_ns, one_end_ns
   +test=patterns       Every stride factor, starts, dilations, limits,
                        empty walks, unequal limits, rising maxima, value
                        blocks graded in exponent
   +test=backpressure   Random gaps on all three streams, overlapping fill
                        and query streams
   +test=resets         Each reset alone in mid-traffic, an access in the
                        first cycle after each reset
   +test=mbist          All 36 macros, start mid-traffic, query after done
   +test=errors         Refused configurations, refused walks, framing
                        errors
   ==================== ==================================================== ==========================================

Besides the case programs, the runs carry directed checks. Every run checks
that fill_ready and query_ready first rise at the 19th clk edge after reset
release. sustained checks that consecutive results are at most 1,024 / LANES
+ 8 cycles apart. one_partition refills a partition right behind a walk and
commits a SEG0 write while a first beat waits. patterns runs one-group walks
back to back behind a long output stall. backpressure offers fill and query
beats at every cycle after a burst, while the branch clocks stop. errors
covers refused writes, framing errors of both streams, interleaved tiles and
a keys-only refill, and reads back every SEGp register. resets and mbist are
directed throughout. cycles_per_query is measured at the output, from the
first to the last result's out_last, divided by the results less one.

2 Case files
============

The reference model writes one folder for each run under tests/cases/, with
the files below. They are generated, and the generator is model/gen_cases.py.

.. table:: Case files

   ============== ============== ================================================
   File           Line width     Content
   ============== ============== ================================================
   tiles.hex      256 bits       Tile t, beat i at line 512t+i, as sent on
                                 fill_data with fill_addr[8:0] = i
   queries.hex    256 bits       Query u, beat b at line 2u+b
   expect.hex     1024 bits      Expected result e, dimension n in bits
                                 16n+15 to 16n
   program.hex    64 bits        Operations, one per line
   ============== ============== ================================================

Each program line is {op[7:0], a[23:0], b[31:0]}. The operations are listed
below.

.. table:: Program operations

   ===== ============ ===========================================================
   op    Name         Meaning
   ===== ============ ===========================================================
   0x00  END          End of the program
   0x01  APB_WRITE    Write b to address a[7:0]. a[8] is the expected pslverr
   0x02  APB_READ     Read address a[7:0] and compare with b
   0x03  FILL         Send tile b to partition a[1:0] (512 beats)
   0x04  QUERY        Send query b (two beats)
   0x05  EXPECT       Expect result b, with out_error equal to a[0]
   0x06  SYNC         Wait for every expected result, then poll STATUS until
                      idle with no commit pending
   0x07  WAIT         Wait b core clock cycles
   ===== ============ ===========================================================

Operations are issued in program order. The sequencer moves to the next
operation when the current one's first beat has been accepted (an APB
operation when it completes). The remaining beats of a FILL continue in the
background, and the next FILL waits for them. EXPECT lines are queued for the
output checker, which compares the results in arrival order. A query issued
before a FILL is therefore accepted before the tile's first beat and runs on
the old tile, and a query issued after it runs on the new tile.

Every configuration write is followed by a SYNC before the next FILL or
QUERY, because the core applies a commit only after the write has crossed to
the core clock.

3 Surviving mutants
===================

The mutant checks pass at both levels, with 27 of 30 and 19 of 20 mutants
caught at the top and 27 of 30 and 18 of 20 in the partition. The survivors
of the last runs are listed below with the reason no test at the ports
catches them yet.

One survivor of the partition's earlier draws got a better test: a stuck
bit of byte 0 in one level of the block exponent's compare
(``segment_block_exponent``) changed nothing, because every case tile had a
larger exponent elsewhere in each block. patterns now ends with a tile whose
value blocks reach exponent fields of 1, 4, 5, 8, 9, 12, 13 and 14, with
dimension 0 of each block at its maximum, so that each level of the compare
decides some block. The same mutant, written by hand at level 0, then fails
only patterns (the first result of the new tile, one step in dimension 3),
at levels 4 and 13 it fails the older runs too, and the partition's mutant
check catches the drawn mutant in patterns. At levels 2, 6 and 10 the
stuck bit is already set in every field that could change the compare, so
no input can show it there.

.. table:: Surviving mutants

   ========= ================================================ ===============================================
   Level     Mutant                                           Reason
   ========= ================================================ ===============================================
   Top       MBIST fail capture edge                          Fail bits are 0 unless a memory is faulty
   Top       BIST comparator of bank 2 against background 0   Needs a faulty memory
   Top       Partition 1 clock held on                        Changes power only
   Top       MBIST done flag not cleared by the core reset    Reloaded one core cycle later, before APB reads
   Partition Last-group flag of the weights                   Not yet shown at the ports
   Partition Bit 23 of the rescaled sum                       No walk at LANES 2 sets it (sum below 2^23)
   Partition Group fields taken at word 1 or every word       Fields are equal for all words of a group
   Partition Bank enable at every word                        Changes chip enables only
   Partition Softmax busy term                                Other busy terms cover the gap
   ========= ================================================ ===============================================
