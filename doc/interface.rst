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

The fill port takes at most two beats in three cycles, not counting beats
discarded by a framing error, which it can take in every cycle, so a tile
takes at least 768 cycles. The address and data fields are defined below.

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
partition's stride as committed when the first beat is written, after the
walks accepted before it, and every beat of the tile is written with the bank
rotation of that s (spec, section 4).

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
never held back by a pending commit. Because fill_ready is registered, a first
beat can still be accepted in the cycle after the beat that closes or aborts a
tile while a commit is pending. It then waits in the port until that commit
is applied, and a commit requested after it does not hold it.

4 Query stream
==============

A query is 64 FP8 E4M3 elements sent as two beats. Beat 0 holds dimensions 0
to 31 and beat 1 dimensions 32 to 63, dimension 32b+i in bits 8i+7 to 8i of
beat b. query_last is low on beat 0 and high on beat 1.

A beat whose query_last does not match its position is accepted and
discarded together with the half query before it, and sets the query framing
error (ERROR bit 3). The receiver then expects beat 0.

The query port takes at most one beat in four cycles, or three cycles after
a beat discarded by a framing error. The query buffer holds 64 queries.
query_ready is low while the buffer is full, while MBIST runs, and while
``rst_n`` or its synchronized release is active. While a configuration commit or an MBIST start is being decided, only
beat 0 of a query is held back. Beat 1 of a query already begun is accepted,
because the commit waits for that query to start.

5 Output stream
===============

Each accepted query produces one result of four beats in query order. Beat b
holds dimensions 16b to 16b+15 as BF16, dimension 16b+i in bits 16i+15 to 16i.
out_last is high on beat 3. out_error is high on all four beats of a result in
which at least one active partition refused its walk. The port sends at most
one beat in four cycles. out_valid stays high until its beat moves, except at
rst_n, and out_data, out_last and out_error stay constant while out_valid is
high and out_ready is low.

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

A full tile (start 0, stride 1, dilation LANES, limit 128) takes
8 x ceil(128 / LANES) cycles of key walk (1,024 / LANES at LANES 2 and 4).
Back-to-back queries on full tiles start at most 8 x ceil(128 / LANES) + 8
cycles apart. The merge of one query overlaps the walk of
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

6.5 Inactive partitions
-----------------------

A partition whose bit of the committed CONTROL mask is 0 is inactive.
Queries do not walk it and are not written into its query buffer, and it
takes no part in the merge, so a one-partition load (a mask with one bit
set) gives the results of the active partition alone. The clock of an
inactive partition stops a few cycles after its last walk, fill or core
reset, and stays stopped while the host loads and queries the other
partitions. Only a fill of that partition, an MBIST or a core reset runs it
again, and it stops again a few cycles after they end. Its tile and tile
valid flag are kept, so the tile serves queries again without a refill once
the mask includes the partition.

No register shows a partition's clock. What the registers read during a
one-partition load is listed below.

.. table:: Registers in a one-partition load

   ================== ==========================================================
   Register           Read
   ================== ==========================================================
   CONTROL            The mask, with one bit set
   STATUS bit 0       1 whenever the active partition, the streams and the merge
                      are idle, as in a full load. Stopped partitions count as
                      idle
   STATUS bits 7 to 4 The tile valid flags of the inactive partitions keep their
                      values, 1 for a tile loaded earlier and 0 for one never
                      loaded, aborted or cleared
   ERROR bit 0        Set only by a refused walk of the active partition. An
                      inactive partition without a valid tile is not refused
   SEGp               Written, read and committed as in a full load, also for
                      the inactive partitions
   ================== ==========================================================

7 Resets
========

Each reset is asynchronous on assertion and released through a two-stage
synchronizer in its own clock domain. The assertion lowers the domain's ready
and valid outputs at once, and the domain's registers take their reset values
at the first rising edge of its clock after the assertion, so the clock must
run while the reset is low. A reset of one domain leaves the other domain
running.

7.1 Reset of one domain
-----------------------

The effect of each reset on the block is given below. Its effect on each
register is given in section 7.3.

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
               An MBIST start that the core answered before the reset keeps
               that answer, and one that it sees in reset is refused.
   presetn     Returns the APB registers to the values of section 7.3.
               apb_pready is low while presetn is asserted. A commit that the
               core has not applied when it sees the reset is dropped. An MBIST
               start whose write presetn cuts may or may not start MBIST, and
               STATUS bits 2 and 3 show which. The core's configuration and all
               traffic continue.
   =========== ==================================================================

7.2 Reset timing
----------------

A transfer in the cycle in which a reset asserts is not taken, because every
ready and valid output is qualified by its domain's synchronized reset after
its register. The core's synchronized release is followed by 16 cycles in
which every clock gate is held open, so after rst_n rises fill_ready and
query_ready are first high at the 19th rising edge of clk. A beat offered in
that cycle is accepted.

The rising edges of clk after rst_n falls are counted from 1. The core clears
the MBIST done flag at edge 1, together with the idle, MBIST running and tile
valid flags. A STATUS read returns these flags as they stood at the pclk edge
that begins its setup phase (section 8.2). A read whose setup phase begins
after edge 1 therefore shows STATUS bit 3 at 0, and a read whose setup phase
begins between the assertion and edge 1 still shows the flag as it was
before the reset. The flag then reads 0 until the next MBIST finishes.

7.3 Registers through a reset
-----------------------------

The table below gives what each register holds after a reset of one domain
while the other domain's reset stays high. A kept value is the one that the
host last wrote, or that the block last reported.

.. table:: Registers through a reset of one domain

   ============= ================================== ==================================
   Register      rst_n alone                        presetn alone
   ============= ================================== ==================================
   CONTROL       Kept. The core's active mask       0x0000_000F. The core keeps its
                 returns to 0xF, so the read can    mask until the next commit.
                 differ from the mask in use.
   SCALE         Kept. The core's scale returns to  0x0000_2E2B. The core keeps its
                 0x2E2B.                            scale until the next commit.
   SEG0 to SEG3  Kept. The core's walks return to   Start 0, stride 1, dilation
                 start 0, stride 1, dilation        LANES and limit 128. The core
                 LANES and limit 128.               keeps its walks until the next
                                                    commit.
   STATUS        Bits 0, 2, 3 and 7 to 4 read 0     Bit 1 reads 0. A commit that the
                 from edge 1 (section 7.2). After   core has not applied when it sees
                 the release bit 0 reads 1 once     the reset is dropped. The other
                 the core is idle, and bits 3 and   bits keep showing the core, so bit
                 7 to 4 stay 0 until an MBIST       3 still reads 1 after a finished
                 finishes or a tile is loaded. Bit  MBIST.
                 1 falls when a pending commit has
                 been acknowledged.
   ERROR         Kept. An event before the reset    0x0000_0000. Events while presetn
                 still sets its flag, the reset     is low are lost, except that one
                 sets no flag itself, and events    in the pclk cycle in which presetn
                 after the release set flags as     rises may set its flag.
                 usual.
   MBIST_FAIL0,  Revision 1: 0 in any read after    Revision 1: kept. Whenever STATUS
   MBIST_FAIL1   one that shows STATUS bit 3 at 0   bit 3 reads 1 they read the last
                 (section 8.4). Revision 0: kept.   finished MBIST's result, from the
                                                    first read after the release.
                                                    Revision 0: 0x0000_0000 until the
                                                    next MBIST finishes, while STATUS
                                                    bit 3 still reads 1 (section 8.4).
   ============= ================================== ==================================

ID reads its constant through either reset. After presetn alone, the next
configuration write commits every holding register, so the core then takes
the reset values of the registers that were not written since.

8 Registers
===========

Registers are 32 bits wide on word addresses. Unused bits read 0, and written
bits beyond a field are dropped. Writes to read-only registers are ignored,
and an access to an unlisted or unaligned address (apb_paddr[1:0] not 0)
writes nothing and returns 0 without an error. MBIST_START reads 0, and a
write to it with bit 0 at 0 has no effect.

.. table:: Register map

   ======= ============= ====== ===============================================
   Offset  Name          Access Reset
   ======= ============= ====== ===============================================
   0x00    ID            RO     0xA7C1_0140 + LANES (revision 1), 0xA7C1_0040
                                + LANES (revision 0)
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
   ID            11:8    Revision: 0 for release 1.1, 1 for release 1.2
                         (section 8.4)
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

MBIST numbers the macros as in section 8.3.

8.1 Configuration commit
------------------------

CONTROL, SCALE and SEGp are configuration registers. An APB write to one of
them goes to its holding register and starts a commit of all configuration to
the core. A further configuration write, or an MBIST start, waits with
apb_pready low until the pending commit is acknowledged. Every read, and
every write that does not wait for a commit or an MBIST answer, completes
with one wait state, or with two when its setup phase begins at the first
pclk edge after presetn rises.

The core applies a commit after every query that it had accepted when the
request reached the core clock has started its walk, and before any later
query starts. The request reaches the core clock between the write's access
phase and a few core cycles after the write completes, so a query accepted in
that window may run with either configuration. A host that needs a query
ordered after a commit waits for STATUS bit 1 to clear.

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

STATUS bits 0, 2, 3 and 7 to 4 and the error events are carried from the
core domain through two-stage synchronizers. In the core, bit 0 rises two
core cycles after the last output beat moves when no other work is
outstanding, a tile's valid flag rises within three core cycles after its
beat with fill_last moves, and bits 2 and 3 change one core cycle after
MBIST ends. A tile's valid flag falls when its first beat is written, after
the walks accepted before that beat. A read returns each of these STATUS bits
as the core held it at the rising pclk edge that begins the read's setup
phase, so a read whose setup phase begins after a change in the core shows
the change. A change within the synchronizer's resolution time of that edge
may read either way. STATUS bit 1 belongs to the APB domain.

ERROR bits are set by events in the core up to three pclk cycles after them,
and cleared by writing 1 to them. Each kind of event crosses as a four-phase
request and acknowledge of about six pclk cycles. A further event of the same
kind while its request is out sets the bit up to three pclk cycles after that
handshake ends, so a bit cleared in the meantime can be set again. A core
reset keeps the requests, and while pclk is stopped the events wait in the
core.

8.3 MBIST macro numbers
-----------------------

MBIST numbers the 36 macros from 0 to 35. Macro n reports its fail flag in
MBIST_FAIL0 bit n for n up to 31, and in MBIST_FAIL1 bit n - 32 above that.
Bank b of partition p is macro 8p + b, banks 0 to 3 holding keys and banks 4
to 7 values. The number of each bank is given below, for the instance
u_seg<p>.u_bank_array.gen_bank[b].

.. table:: MBIST numbers of the partition banks

   ======== ===== ===== ===== ===== ===== ===== ===== =====
   Instance b = 0 b = 1 b = 2 b = 3 b = 4 b = 5 b = 6 b = 7
   ======== ===== ===== ===== ===== ===== ===== ===== =====
   u_seg0   0     1     2     3     4     5     6     7
   u_seg1   8     9     10    11    12    13    14    15
   u_seg2   16    17    18    19    20    21    22    23
   u_seg3   24    25    26    27    28    29    30    31
   ======== ===== ===== ===== ===== ===== ===== ===== =====

Each buffer has two macros that share their address, u_low holding bits 63
to 0 and 191 to 128 of each beat and u_high bits 127 to 64 and 255 to 192.
Their numbers are given below.

.. table:: MBIST numbers of the buffer macros

   ====== ====================== ==================================
   Number Instance               Buffer
   ====== ====================== ==================================
   32     u_query_buffer.u_low   Query buffer, low half of each row
   33     u_query_buffer.u_high  Query buffer, high half of each row
   34     u_output_buffer.u_low  Output buffer, low half of each row
   35     u_output_buffer.u_high Output buffer, high half of each row
   ====== ====================== ==================================

8.4 MBIST fail flags and the revision
-------------------------------------

The ID register's bits 11 to 8 give the revision of the APB register block.
Release 1.1 reads revision 0. Release 1.2 reads revision 1. The two revisions
differ only in when MBIST_FAIL0 and MBIST_FAIL1 are loaded and cleared. In
both, the core sets its fail flags and STATUS bit 3 together when an MBIST
finishes, and clears both at an MBIST start and at edge 1 of rst_n (section
7.2). The APB side reads the done flag through a two-stage synchronizer and
loads the fail flags one pclk cycle after that synchronizer's output rises.
The core's fail flags do not change while the core's done flag is high.

Revision 1 (release 1.2):

- The fail flags read the result of the last finished MBIST whenever STATUS
  bit 3 reads 1. This holds from the first read that the APB port accepts
  after presetn rises, whether or not presetn was asserted after the MBIST
  finished. No read returns STATUS bit 3 at 1 with fail flags that are not
  yet loaded: the flags are loaded one pclk cycle after the synchronized done
  rises, and a read of MBIST_FAIL0 or MBIST_FAIL1 that follows a STATUS read
  takes at least two cycles more.
- presetn alone leaves the fail flags as they are.
- While the synchronized done is low the fail flags are held at 0. They
  clear at the pclk edge after the synchronized done falls, whether or not
  STATUS is read, so a read of MBIST_FAIL0 or MBIST_FAIL1 that follows a
  STATUS read showing bit 3 at 0 returns 0, until the next MBIST finishes.
- rst_n alone clears the core's done flag at edge 1, so the fail flags read 0
  from then on, as above, until an MBIST finishes after the release.
- presetn during a running MBIST leaves the run going. The fail flags read 0
  while it runs, and its result once STATUS bit 3 reads 1.
- An MBIST start clears the core's done flag, so the fail flags read 0 while
  the new run goes, and its result once it finishes.
- The fail flags have no reset of their own. After power-up they read 0
  because rst_n, asserted with clk running, clears the core's done flag, and
  the synchronized done falls while presetn is still low. A power-up that
  releases presetn first and asserts rst_n later leaves the flags unknown
  until the core's reset reaches the APB side.

Revision 0 (release 1.1), kept here as that revision's behaviour:

- The fail flags are loaded only on the rise of the synchronized done, and
  presetn clears them. The register that holds the previous value of the
  synchronized done is not cleared by presetn, so after presetn alone no rise
  is seen and the fail flags read 0 while STATUS bit 3 still reads 1. A host
  that reads the flags after an APB reset then sees a passing MBIST whatever
  the run found, until the next MBIST finishes.
- rst_n alone leaves the fail flags as they are, while STATUS bit 3 reads 0.
- An MBIST start leaves the previous result readable until the new run
  finishes.

