==========================================
jewelry-attn cluster interface
==========================================

1 Overview
==========

The attn_cluster block computes one attention head for one query at a time.
The host loads a 128-key tile into each of the four segment partitions over
the fill stream, sets each partition's walk over APB, and sends queries over
the query stream. Each query produces one 64-dimension BF16 result on the
output stream, in query order. Every stream is a valid/ready stream on the
core clock, and a beat moves on a rising edge of ``clk`` where both valid and
ready are high.

2 Ports
=======

The block ports are listed below. Every input and output is registered next
to its pin inside the block.

.. table:: Block ports

   ======================= ===== ====== =======================================
   Port                    Dir   Width  Description
   ======================= ===== ====== =======================================
   clk                     in    1      Core clock, 1.125 GHz
   rst_n                   in    1      Core reset, active low, asynchronous
   pclk                    in    1      APB clock, 100 MHz, asynchronous to clk
   presetn                 in    1      APB reset, active low, asynchronous
   fill_valid              in    1      Fill beat valid
   fill_ready              out   1      Fill beat accepted when high
   fill_data               in    256    Fill beat payload
   fill_addr               in    11     Fill beat address
   fill_last               in    1      Last beat of a tile
   query_valid             in    1      Query beat valid
   query_ready             out   1      Query beat accepted when high
   query_data              in    256    Query beat payload
   query_last              in    1      Second beat of a query
   out_valid               out   1      Output beat valid
   out_ready               in    1      Output beat accepted when high
   out_data                out   256    Output beat payload
   out_last                out   1      Fourth beat of a result
   out_error               out   1      Result contains a refused walk
   apb_psel                in    1      APB select
   apb_penable             in    1      APB enable
   apb_pwrite              in    1      APB write
   apb_paddr               in    8      APB byte address
   apb_pwdata              in    32     APB write data
   apb_prdata              out   32     APB read data
   apb_pready              out   1      APB ready
   apb_pslverr             out   1      APB error response
   scan_en                 in    1      Scan shift enable
   scan_mode               in    1      Scan mode, bypasses reset synchronizers
   scan_in                 in    20     Scan chain inputs
   scan_out                out   20     Scan chain outputs
   ======================= ===== ====== =======================================

The fill, query and output streams and ``rst_n`` belong to ``clk``. The APB
ports and ``presetn`` belong to ``pclk``. The scan ports are used only in scan
mode and are held low in functional operation.

3 Fill stream
=============

3.1 Beat format
---------------

One fill beat carries word w of the four keys (or values) of one row group of
one partition. Key k of a partition belongs to row group q = floor(k / 4), and
its 64 FP8 elements form eight 64-bit words, word w holding dimensions 8w to
8w+7 with dimension 8w+i in bits 8i+7 to 8i.

The address and data fields are defined below.

.. table:: Fill beat fields

   ===================== =========================================================
   Field                 Content
   ===================== =========================================================
   fill_addr[10:9]       Partition p (0 to 3)
   fill_addr[8]          0 for keys, 1 for values
   fill_addr[7:3]        Row group q (0 to 31)
   fill_addr[2:0]        Word w (0 to 7)
   fill_data[64j+63:64j] Word w of key (or value) 4q+j, for j = 0 to 3
   ===================== =========================================================

3.2 Tile framing
----------------

A tile is exactly 512 beats for one partition: the 256 key beats followed by
the 256 value beats, in increasing order of fill_addr[8:0] from 0 to 511, with
fill_last high on beat 511 and low on every other beat. The partition number
stays the same through the tile.

The first beat of a tile (fill_addr[8:0] = 0) marks that partition's tile
invalid. The tile becomes valid when beat 511 arrives with fill_last and every
beat before it was in order. The tile records the stride factor s of the
partition's committed stride at its first beat, and every beat of the tile is
written with the bank rotation of that s (spec, section 4).

A beat that breaks the framing is accepted and discarded, and sets the fill
framing error (ERROR bit 2). The cases are listed below.

.. table:: Fill framing errors

   ============================================ ================================
   Beat                                         Outcome
   ============================================ ================================
   Address out of order inside an open tile     Tile aborted and invalid
   Other partition inside an open tile          Both partitions' tiles invalid,
                                                open tile aborted
   fill_last on a beat other than 511           Tile aborted and invalid
   fill_last low on beat 511                    Tile aborted and invalid
   Beat with fill_addr[8:0] not 0, no open tile Discarded
   ============================================ ================================

An aborted tile closes at once, and the loader then expects a first beat. A
query that waits for the aborted tile is released and its walk on that
partition is refused (section 6.3). The invalidation of the other partition
in an interleaved beat is ordered like a first beat: a query accepted before
the stray beat still walks that partition's old tile, and a query accepted
after it is refused there.

3.3 Fill barrier
----------------

A fill is a barrier for its partition. Queries accepted before the first beat
of a tile finish on the old tile before the first beat is written. The first
beat is accepted into the fill port register and waits there, with fill_ready
low, until those walks have read their last key and value. Queries accepted
after the first beat wait until the tile is closed by fill_last or by a
framing error. A query counts as accepted at its first beat, and a query whose
first beat is accepted in the same cycle as a tile's first beat counts as
accepted after it. Walks on other partitions are not held by the
fill. The host must keep draining the output stream, because the first beat
of a tile can wait for earlier results to leave the output buffer.

fill_ready is also low while a configuration commit is pending and the next
beat would be the first beat of a tile, while MBIST runs, and while ``rst_n``
or its synchronized release is active. The remaining beats of an open tile are
never held back by a pending commit.

4 Query stream
==============

A query is 64 FP8 E4M3 elements sent as two beats. Beat 0 holds dimensions 0
to 31 and beat 1 dimensions 32 to 63, dimension 32b+i in bits 8i+7 to 8i of
beat b. query_last is low on beat 0 and high on beat 1.

A beat whose query_last does not match its position is accepted and
discarded together with the half query before it, and sets the query framing
error (ERROR bit 3). The receiver then expects beat 0.

The query buffer holds 64 queries. query_ready is low while the buffer is
full, while MBIST runs, and while ``rst_n`` or its synchronized release is
active. While a configuration commit or an MBIST start is being decided, only
beat 0 of a query is held back. Beat 1 of a query already begun is accepted,
because the commit waits for that query to start.

5 Output stream
===============

Each accepted query produces one result of four beats in query order. Beat b
holds dimensions 16b to 16b+15 as BF16, dimension 16b+i in bits 16i+15 to 16i.
out_last is high on beat 3. out_error is high on all four beats of a result in
which at least one active partition refused its walk. out_data, out_last and
out_error stay constant while out_valid is high and out_ready is low.

A result whose active partitions are all empty or refused is 64 BF16 zeros
(0x0000). The output buffer holds 32 results.

6 Walk, ordering and conflicts
==============================

6.1 Walk start
--------------

Every active partition (CONTROL bits 3 to 0, as committed) walks its tile for
each query. All active partitions start a query in the same cycle. A query
starts once it is in the query buffer, every active partition has finished
the key walk of the previous query, no fill barrier holds it, and the output
buffer has room for its result. A partition's walk uses the configuration
committed at the time the query starts.

6.2 Throughput
--------------

A full tile (start 0, stride 1, dilation LANES, limit 128) takes 1,024 / LANES
cycles of key walk. Back-to-back queries on full tiles start at most eight
cycles further apart than that. The merge of one query overlaps the walk of
the next.

6.3 Refused walks
-----------------

A partition's walk is refused when its tile is not valid (never filled,
aborted, or cleared by MBIST or reset) or when the stride factor s of its
committed stride differs from the s recorded for its tile. A refused walk
produces an empty result in its slot, so the query still produces exactly
one output, with out_error high. The refusal sets ERROR bit 0.

6.4 Requests that meet
----------------------

The outcome of every case in which two requests meet on one resource is given
below.

.. table:: Conflicting requests

   =================================== ========================================
   Case                                Outcome
   =================================== ========================================
   First fill beat against a running   The beat waits until every query
   walk on the same partition          accepted before it has read its tile
   Query accepted during an open tile  Waits until the tile closes, then runs
   of an active partition              on the new tile (or is refused)
   Commit against accepted queries     Applies after every query accepted
                                       before it has started, before any
                                       later query starts
   APB configuration write while a     The write waits (apb_pready low) until
   commit is pending                   the pending commit is acknowledged
   Commit while a tile is open         The open tile continues. A first beat
                                       waits until the commit is applied
   MBIST start with work outstanding,  Refused with apb_pslverr, ERROR bit 4
   while MBIST runs, or while the
   core is in reset
   MBIST start while idle              Starts. The APB write completes once the
                                       core has started it
   Query or fill beat during MBIST     Not accepted (ready low)
   =================================== ========================================

The core decides an MBIST start itself. It lowers fill_ready and query_ready,
then checks that no accepted work remains (no open tile, no query in the
buffer or in a walk, no result in the merge or the output buffer), then starts
MBIST or refuses. The APB write completes only when that answer has returned.
MBIST marks every tile invalid when it starts, so STATUS bits 7 to 4 read 0
while it runs.

7 Resets
========

Each reset is asynchronous on assertion and released through a two-stage
synchronizer in its own clock domain. A reset of one domain leaves the other
domain running.

.. table:: Reset of one domain

   =========== ==================================================================
   Reset       Effect
   =========== ==================================================================
   rst_n       Clears every tile's valid flag, the query and output buffers, the
               walks, the merge, MBIST status and the core's configuration (to
               the reset values of section 8). fill_ready, query_ready and
               out_valid are low from the cycle of assertion until the
               synchronized release. A commit pending over APB is acknowledged
               without effect, and the APB write that waited for it completes.
               APB holding registers are not changed, so a read may differ from
               the core's configuration until the host writes it again.
   presetn     Returns APB holding registers to their reset values and clears
               the error flags. apb_pready is low while presetn is asserted. A
               pending commit request is dropped by the core. The core's
               configuration and all traffic continue.
   =========== ==================================================================

A transfer in the cycle in which a reset asserts is not taken, because every
ready and valid output is qualified by its domain's synchronized reset after
its register. The core's synchronized release is followed by 16 cycles in
which every clock gate is held open, so after rst_n rises fill_ready and
query_ready are first high at the 19th rising edge of clk. A beat offered in
that cycle is accepted.

8 Registers
===========

Registers are 32 bits wide on word addresses. Unused bits read 0, and written
bits beyond a field are dropped. Writes to read-only registers are ignored,
and an access to an unlisted or unaligned address (apb_paddr[1:0] not 0)
returns 0 without an error.

.. table:: Register map

   ======= ============= ====== ===============================================
   Offset  Name          Access Reset
   ======= ============= ====== ===============================================
   0x00    ID            RO     0xA7C1_0040 + LANES
   0x04    CONTROL       RW     0x0000_000F
   0x08    SCALE         RW     0x0000_2E2B
   0x0C    STATUS        RO     see below
   0x10    ERROR         W1C    0x0000_0000
   0x14    MBIST_START   WO     -
   0x18    MBIST_FAIL0   RO     0x0000_0000
   0x1C    MBIST_FAIL1   RO     0x0000_0000
   0x20    SEG0          RW     see below
   0x24    SEG1          RW     see below
   0x28    SEG2          RW     see below
   0x2C    SEG3          RW     see below
   ======= ============= ====== ===============================================

The fields of each register are given below.

.. table:: Register fields

   ============= ======= =====================================================
   Register      Bits    Field
   ============= ======= =====================================================
   ID            3:0     LANES, gather lanes per partition
   ID            7:4     Number of partitions (4)
   ID            31:16   Identification code 0xA7C1
   CONTROL       3:0     Active partition mask, bit p for u_seg p
   SCALE         15:0    Score scale, unsigned Q0.16, reset log2(e)/8
   STATUS        0       Idle: no open tile, no query, no result, no MBIST
   STATUS        1       Commit pending
   STATUS        2       MBIST running
   STATUS        3       MBIST done since the last start
   STATUS        7:4     Tile valid, bit p for partition p
   ERROR         0       Walk refused
   ERROR         1       Configuration write refused
   ERROR         2       Fill framing error
   ERROR         3       Query framing error
   ERROR         4       MBIST start refused
   MBIST_START   0       Write 1 to start MBIST
   MBIST_FAIL0   31:0    Fail flag of macros 0 to 31
   MBIST_FAIL1   3:0     Fail flag of macros 32 to 35
   SEGp          7:0     start, first key index, reset 0
   SEGp          15:8    stride, reset 1
   SEGp          23:16   dilation, reset LANES
   SEGp          31:24   limit, reset 128
   ============= ======= =====================================================

Macro numbers for MBIST are 8p + b for bank b of partition p (b 0 to 3 key
banks, b 4 to 7 value banks), 32 and 33 for the query buffer, and 34 and 35
for the output buffer.

8.1 Configuration commit
------------------------

CONTROL, SCALE and SEGp are configuration registers. An APB write to one of
them goes to its holding register and starts a commit of all configuration to
the core. A further configuration write, or an MBIST start, waits with
apb_pready low until the pending commit is acknowledged. Reads never wait.

The core applies a commit after every query that it had accepted when the
request reached the core clock has started its walk, and before any later
query starts. The request reaches the core clock a few core cycles after the
APB write completes, so a host that needs a query ordered after a commit
waits for STATUS bit 1 to clear.

A SEGp write whose value is refused leaves the holding register unchanged,
completes with apb_pslverr high, sets ERROR bit 1 and starts no commit. Like
any configuration write, it first waits for a pending commit. A
value is refused when start is above 127, stride is 0 or above 127, dilation
is 0 or above 127, or limit is above 128.

A walk runs groups g = 0, 1, 2 and so on while start + g x dilation < limit.
Group g visits the keys start + g x dilation + j x stride for lanes j = 0 to
LANES-1, and a lane whose key is at or beyond limit is masked. A walk with
limit at or below start has no group and gives an empty result.

8.2 Status and errors
---------------------

STATUS and the error flags are carried from the core domain through two-stage
synchronizers, so they trail the core by up to three pclk cycles. ERROR bits
are set by events in the core and cleared by writing 1 to them.
