==============================
jewelry-attn verification plan
==============================

1 Testbench runs
================

The self-checking testbench (tb/attn_cluster_tb.sv) drives the block through
its ports and compares every output beat with the reference model. Below the
ports it reads only the memory model's activity record (section 1.1). Each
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
                        first cycle after each reset, error events around
                        rst_n
   +test=mbist          All 36 macros, start mid-traffic, query after done,
                        rst_n across the answer to an MBIST start
   +test=errors         Refused configurations, refused walks, framing
                        errors
   +test=mbist_fault    MBIST with bit 41 of word 77 stuck at 1 in bank 2 of
                        u_seg0, bank 5 of u_seg3, u_query_buffer.u_high and
                        u_output_buffer.u_low (macros 2, 29, 33 and 34),
                        then a core reset, a second MBIST and an APB reset
   +test=commit_fills   First fill beats of a refill against a pending
                        commit, with a second commit behind it
   ==================== ==================================================== ==========================================

Besides the case programs, the runs carry directed checks. Every run checks
that fill_ready and query_ready first rise at the 19th clk edge after reset
release. sustained checks that consecutive results are at most 1,024 / LANES
+ 8 cycles apart. idle requires that no memory macro sees a clock edge in its
window. one_partition requires that the macros of partitions 1 to 3 see no
clock edge during its case, and that each bank of partition 0 is enabled on
exactly 256 clock edges for each tile filled and each full-tile query, which
are the rows that a fill writes and a walk reads in one bank. It then refills
a partition right behind a walk and commits a SEG0 write while a first beat
waits. patterns runs one-group walks back to back behind a long output
stall. backpressure offers fill and query beats at every cycle after a burst,
while the branch clocks stop. errors covers refused writes, framing errors of
both streams, interleaved tiles and a keys-only refill, and reads back every
SEGp register. resets and mbist are directed throughout. cycles_per_query is
measured at the output, from the first to the last result's out_last,
divided by the results less one.

one_partition then reads STATUS and ERROR after its case and, with all four
tiles loaded and partition 0 alone active, requires that partitions 1 to 3
see no clock edge through the refills and commits of the fill ordering
cases, that STATUS still shows their tiles valid, and that the basic queries
give their results once all four are active again. resets writes every
configuration register and sets ERROR bit 1 before a core reset alone and
reads them all back after it. It also reads the tile valid bits of STATUS
right after presetn.

mbist and mbist_fault end with a core reset after a finished MBIST. rst_n
falls 0.3 clk periods after a clk edge, and the reset is placed so that the
next pclk edge comes 1.25 to 1.75 clk periods after that edge, which puts it
between edges 1 and 2 of the reset. A STATUS read started at that pclk edge
must show done and idle low. mbist first does the same with the pclk edge
0.45 to 0.85 clk periods after the clk edge, between the assertion and edge
1, where the read must still show done and idle high. mbist_fault also checks
that every macro is enabled on exactly 2,560 clock edges during MBIST (March
C-, ten operations on each of 256 words), that exactly the faulty macros'
fail flags are set, and that the fail flags keep their value through the
core reset. It then runs MBIST again, sets ERROR bit 1 and asserts presetn
alone, after which the fail flags and ERROR must read 0 while STATUS still
shows done.

1.1 Memory model
----------------

The macros are simulated with tb/models/fakeram_256x64.sv, which the sign-off
also uses for the netlists. The model places a stuck bit on request, with the
plusargs below.

.. table:: Fault plusargs

   ==================== =======================================================
   Plusarg              Meaning
   ==================== =======================================================
   +fault_macro=TEXT    The fault goes into every instance whose path, as %m
                        prints it, contains TEXT. TEXT may list several
                        names, separated by commas
   +fault_word=N        Word 0 to 255
   +fault_bit=N         Bit 0 to 63
   +fault_value=0|1     Value that the bit reads as
   ==================== =======================================================

A missing or out-of-range value ends the run with $error. Without
+fault_macro no instance is faulty and the model is unchanged.

Verilator and the project's other simulator both print an escaped netlist
name through %m without its backslash and trailing space, so ``\u_query_buffer.u_low.u_macro`` reads as
u_query_buffer.u_low.u_macro. The sign-off's gate-level runs flatten a
netlist and put u\_ in front of each instance name that the flattening
creates (u_u_seg0 at the top, u_u_bank_array inside a partition). The
substrings below name exactly one macro in the RTL, in the top's netlist with
the partitions as RTL, and in the top's netlist with the partition's netlist
linked in, as ``make mbist-final`` runs it. Inside a partition netlist that
the sign-off has flattened, only the part from gen_bank on is left, and it
names bank b of every partition.

.. table:: Macro names

   ============================ =================================================
   Macro, as the interface      Substring of the instance path
   numbers them
   ============================ =================================================
   8p + b, p 0 to 3, b 0 to 7   u_seg<p>.u_bank_array.gen_bank[<b>]
   32                           u_query_buffer.u_low
   33                           u_query_buffer.u_high
   34                           u_output_buffer.u_low
   35                           u_output_buffer.u_high
   ============================ =================================================

mbist_fault takes its expected fail flags from the names of +fault_macro and
the RTL paths of this table, and fails when the number of faulty instances
differs or a name finds no macro, so on each netlist that the gate-level runs
simulate it also checks that each name still finds its macro.

Each instance also counts its clock edges and the clock edges with ce_in high
in the package fakeram_256x64_activity. The testbench reads these counts and
assigns each macro to partition p by the u_seg<p> in its path, or else to the
top. The record works on netlists as well, because every netlist keeps the
macro instances.

1.2 Interface checks
--------------------

Four behaviours of the interface document are reached only by directed
checks: the clk edge at which a core reset clears the MBIST done flag
(section 7.2), the registers through a reset of one domain (section 7.3),
the MBIST numbers of the macros (section 8.3) and the stopped clocks of
inactive partitions (section 6.5). The checks that cover each are listed
below.

.. table:: Checks of the interface

   ===================== ============= ==================================================
   Behaviour             Run           Check
   ===================== ============= ==================================================
   Done flag cleared at  mbist         A STATUS read whose first pclk edge falls between
   edge 1 of rst_n                     the assertion and edge 1 shows done and idle
                                       high, and one whose first edge falls between
                                       edges 1 and 2 shows them low
                         mbist_fault   The read between edges 1 and 2
   Registers through     resets        CONTROL, SCALE, SEG0 to SEG3 and ERROR keep the
   rst_n alone                         values set before the reset, MBIST_FAIL0 and
                                       MBIST_FAIL1 read 0, and STATUS reads 0x01
                         mbist_fault   MBIST_FAIL0 and MBIST_FAIL1 keep the fail flags
   Registers through     resets        CONTROL, SCALE, SEG0 to SEG3, ERROR, MBIST_FAIL0
   presetn alone                       and MBIST_FAIL1 read their reset values, STATUS
                                       bit 1 reads 0 and the tile valid bits of
                                       partitions 1 to 3 read 1
                         mbist_fault   MBIST_FAIL0, MBIST_FAIL1 and ERROR bit 1, set
                                       before, read 0 while STATUS bit 3 reads 1
   MBIST numbers         mbist_fault   Exactly the flags of macros 2, 29, 33 and 34
                                       are set, for bank 2 of u_seg0, bank 5 of u_seg3,
                                       u_query_buffer.u_high and u_output_buffer.u_low
   Inactive partitions   one_partition The macros of partitions 1 to 3 see no clock
                                       edge during the case, after which STATUS reads
                                       0x11 and ERROR 0. With all tiles valid, they see
                                       none through the fill ordering cases of
                                       partition 0, STATUS then reads 0xF1, and the
                                       basic queries pass once all four are active
   ===================== ============= ==================================================

Each of these checks that section 3.1 does not list was seen to fail once on
the bad input below, written by hand into a copy of the RTL in the build
folder or into a copy of the bench's expected value, in the four-state
simulator. The basic queries after the fill ordering cases compare results as
every case does, and had no bad input of their own.

.. table:: Interface checks on bad inputs

   ============================ ================================ ====================================================
   Check                        Bad input                        Failure
   ============================ ================================ ====================================================
   Done high before edge 1      Done flag register reset         register 0x0c read 0x00000001 expected 0x00000009
                                asynchronously                   (mask 0x000000fd) during MBIST done read before the
                                                                 first edge of rst_n
   Done low between edges 1     Done flag cleared at edge 2      register 0x0c read 0x00000008 expected 0x00000000
   and 2                                                         (mask 0x000000fd), in mbist and in mbist_fault
   Registers kept through       CONTROL expected at its reset    register 0x04 read 0x00000005 expected 0x0000000f
   rst_n                        value                            during registers after rst_n alone
                                ERROR expected 0                 register 0x10 read 0x00000002 expected 0x00000000
                                                                 during registers after rst_n alone
   Tile valid bits through      Expected 0                       register 0x0c read 0x000000e0 expected 0x00000000
   presetn                                                       (mask 0x000000e2) during registers after presetn
   Fail flags 0 after presetn   APB copy of the synchronized     register 0x18 read 0x20000004 expected 0x00000000
                                done reset by presetn, so the    during presetn after a failing MBIST
                                flags are taken again
   Done kept through presetn    STATUS expected with done low    register 0x0c read 0x00000009 expected 0x00000001
                                                                 (mask 0x0000000f) during presetn after a failing
                                                                 MBIST
   MBIST numbers                Fail flags of the query buffer   register 0x1c read 0x00000005 expected 0x00000006
                                swapped                          during MBIST with a stuck bit
                                A name of the list that names    +fault_macro name u_query_buffer.u_middle names no
                                no macro                         macro by its RTL path
   Registers after the          STATUS expected without the      register 0x0c read 0x00000011 expected 0x00000001
   one_partition case           tile of partition 0              (mask 0x000000ff)
   Stopped clocks with valid    Partitions with a valid tile     22808 clock edges on the macros of partition 1
   tiles                        woken by every query             during the refills and commits of partition 0 alone
   ============================ ================================ ====================================================

With the bench as it stands and no mutant, all nine runs pass in Verilator
and in the four-state simulator.

1.3 Release 1.2 checks
----------------------

From release 1.3 the patched testbench is tb/ itself, locked for sign-off's
lock check, and the RTL holds revision 1, so the runs of design.json make
the checks below on every release. The rest of this section describes
release 1.2, where both changes were patches.

Release 1.2 changes only the APB register block, to revision 1 of the
interface (section 8.4). tb/ stays as released, with the revision 0 checks
of section 1.2. The testbench changes for release 1.2 are kept in
eco/tb.patch, which ``make eco-sources`` applies to a copy of tb/ under
build/attn_cluster_eco1/tb after the RTL patch, and the runs of
eco/design.json use that copy. In it the revision 0 readings of the fail
flags (kept through rst_n alone, 0 after presetn alone) are replaced by the
checks below, and every ID expectation carries revision 1. The case
programs still expect revision 0, so the testbench adds the revision to each
ID value that they read.

The checks of revision 1 are listed below. In mbist_fault the faulty macros
are those of its fault plusargs (macros 2, 29, 33 and 34).

.. table:: Checks of revision 1

   ================================ ============= ==============================================
   Behaviour                        Run           Check
   ================================ ============= ==============================================
   ID revision                      every run     After the power-on reset ID bits 11:8 read 1
                                                  and bits 15:12 read 0. In idle, sustained and
                                                  resets ID reads 0xA7C1_0140 + LANES
   Fail flags after power-up        mbist_fault   Before the first MBIST, STATUS bits 2 and 3
                                                  and both fail flags read 0
   Fail flags through rst_n alone   mbist_fault   After a finished MBIST, the STATUS read
                                                  between edges 1 and 2 shows done low. Both
                                                  fail flags, read right after it with rst_n
                                                  still low and again after the release, read 0
                                    mbist         The same reads, with no failing macro
   Fail flags in a new MBIST        mbist_fault   After the third start STATUS shows the run,
                                                  both fail flags read 0, and STATUS still shows
                                                  the run. Once it is done the flags read the
                                                  faulty macros
   Fail flags through presetn alone mbist_fault   After the third MBIST, with ERROR bit 1 set,
                                                  presetn is pulsed alone. STATUS, MBIST_FAIL0
                                                  and MBIST_FAIL1 are read back to back from the
                                                  first transfer that the port accepts after the
                                                  release. STATUS bits 3 to 0 read 0x9, the flags
                                                  read the faulty macros and ERROR then reads 0
   presetn during MBIST             mbist_fault   presetn is pulsed alone about 1 us into a
                                                  fourth MBIST. STATUS shows the run before and
                                                  after the reset, the first reads after the
                                                  release give both fail flags 0, and the flags
                                                  read the faulty macros once the run is done
   MBIST bench after presetn        MBIST bench   ID bits 15:8 read 0x01. After the MBIST is
                                                  done, presetn is pulsed alone. STATUS then
                                                  reads done and idle, and the flags still read
                                                  the stuck macro (0 in the clean run)
   ================================ ============= ==============================================

The patched copy was run on the release 1.1 RTL, where every run and both
runs of the MBIST bench fail at the ID revision. Each run stops at its first
failure, so the later checks were reached in copies of the patched
testbench in the build folder. The first expects revision 0 in ID, and each
further copy also leaves out the checks that had already failed. presetn
during MBIST and the flags after power-up read the same on both revisions,
so each was shown on a bad input written by hand into a copy of the patched
RTL. The failures are listed below. They were seen in the four-state
simulator, and those of the nine runs in the first and third rows also in
Verilator.

.. table:: Revision 1 checks on bad inputs

   ============================ ============================== ======================================================
   Check                        Bad input                      Failure
   ============================ ============================== ======================================================
   ID revision                  Release 1.1 RTL                ID register 0xa7c10042: revision 0, expected 1, in all
                                                               nine runs and in both runs of the MBIST bench
   ID in the case programs      Release 1.1 RTL, power-on      sustained operation 0: read 0x00 gave 0xa7c10042,
                                revision check left out        expected 0xa7c10142, and the same at idle operation 1
   Fail flags through rst_n     Release 1.1 RTL, revision 0    register 0x18 read 0x20000004 expected 0x00000000
                                expected                       (mask 0xffffffff) during rst_n after a failing MBIST
   Fail flags in a new MBIST    As above, without the checks   register 0x18 read 0x20000004 expected 0x00000000
                                through rst_n                  (mask 0xffffffff) during MBIST start after a failing
                                                               MBIST
   Fail flags through presetn   As above, without the checks   register 0x18 read 0x00000000 pslverr 0 expected
                                during a new MBIST             0x20000004 (mask 0xffffffff) after presetn during
                                                               presetn after a failing MBIST
   MBIST bench after presetn    Release 1.1 RTL                fail flags 0x000000000 after presetn, expected
                                                               0x000200000, in the fault run of the MBIST bench
   presetn during MBIST         MBIST controller also reset    MBIST not done, STATUS 0x00000004
                                by the synchronized presetn
   Fail flags after power-up    Flags not held at 0 while      register 0x18 read 0xxxxxxxxx expected 0x00000000
                                done is low                    (mask 0xffffffff) during fail flags after power-up,
                                                               in the four-state simulator only
   ============================ ============================== ======================================================

With revision 0 expected in ID and without the three fail flag checks that
failed, mbist_fault passes on the release 1.1 RTL. Given the patched MBIST
bench and release 1.1's final netlists, scripts/measure/mbist_final.py
reports both runs as failing with the lines above.

With the patched RTL and the patched testbench, all nine runs of
eco/design.json pass in Verilator and in the four-state simulator, and the
MBIST bench passes clean and with its stuck bit in both simulators on the
RTL. ``make mbist-final`` runs the patched MBIST bench on the ECO top's
final netlist with the partition's final netlists linked in
(runs/release_1_2.rst); ``make mbist-final
MBIST_BENCH=tb/attn_mbist_tb.sv TOP_STAGE_DIR=build/attn_cluster
TOP_STAGE=12_final`` runs the released bench on release 1.1's netlists.
In the build folder of release 1.2's clean-checkout run, the released bench
passed on release 1.1's netlists (ID 0xA7C1_0042), and the patched bench
on them (``make mbist-final TOP_STAGE_DIR=build/attn_cluster
TOP_STAGE=12_final``) failed both runs as it must:

.. code-block:: text

   MBIST FAIL ID register 0xa7c10042: revision 0, expected 1
   MBIST FAIL fail flags 0x000000000 after presetn, expected 0x000200000
   FAIL MBIST final attn_cluster: the clean and fault run did not report as expected

The presetn checks start their first transfer at the first pclk edge after
presetn rises and wait for the port's pready. They check what that
transfer reads, but do not report in which cycle the port first accepts a
transfer after the reset.

1.4 Release 1.5 checks
----------------------

Release 1.5 mends three faults of release 1.4, and the testbench checks each
of them as listed below. The MBIST answer is checked by an assertion in
rtl/cluster_bist_start.sv (simulation only), because the bench sees only the
ports and a simulation shows no metastable sample.

.. table:: Checks of release 1.5

   ============================ ============= ==============================================
   Behaviour                    Run           Check
   ============================ ============= ==============================================
   First beat against a pending commit_fills  Partition 2 is refilled while a commit waits
   commit                                     for three queries that walk it, and a second
                                              CONTROL write follows at once. Tile B's first
                                              beat comes in the cycle after the beat that
                                              closes tile A, after a beat that aborts tile A
                                              on partition 1 or 2, or 0 to 5 cycles after
                                              the first commit's apb_pready. Every beat,
                                              result and both writes must complete within
                                              20,000 cycles, the five results must match
                                              those recorded on each tile with partition 1
                                              or 2 valid or refused, and one more write must
                                              complete
   ERROR after a core reset     resets        A fill framing error (beat 37, no tile open)
                                              or a query framing error is taken at the first
                                              ready edge after a five-cycle rst_n and 10,
                                              30 and 55 cycles later. ERROR must show it in
                                              three reads from the fifth pclk edge after
                                              the beat on
   ERROR before a core reset    resets        Each event is taken 4 to 10 cycles before
                                              rst_n asserts for 1, 2, 5 and 30 cycles.
                                              ERROR must show it 40 clk and 4 pclk cycles
                                              after the release, and a reset with no event
                                              must leave ERROR at 0
   MBIST answer through rst_n   mbist         rst_n asserts for three cycles at each clk
                                              cycle from 24 to 95 cycles after an
                                              MBIST_START write begins. The write must
                                              complete with apb_pslverr equal to ERROR bit
                                              4, and the core must come back idle or finish
                                              the MBIST. The assertion requires that the
                                              refusal holds while the acknowledge is high
   ============================ ============= ==============================================

On the release 1.4 RTL each of the three runs fails, as listed below. A run
stops at its first failure, so the later parts of commit_fills and resets
were reached in copies of the testbench in the build folder that left out
the parts before them.

.. table:: Release 1.5 checks on the release 1.4 RTL

   ================ ================================================================
   Run              Failure
   ================ ================================================================
   commit_fills     2 results, 510 fill beats and 0 query beats outstanding after
                    20000 cycles during first fill beat after a closing beat,
                    commit pending (the same after an aborting beat on partition 1
                    and 0 cycles after the commit's apb_pready)
   resets           register 0x10 read 0x00000000 expected 0x00000004 during error
                    events 0 cycles after the first ready edge after rst_n, and
                    0x00000000 expected 0x00000008 during query framing error 4
                    cycles before a 1-cycle rst_n
   mbist            Assertion failed in u_bist_start: MBIST refusal changed while
                    its acknowledge was high (trial at 34 cycles)
   ================ ================================================================

The three mends are separate commits, and the testbench's runs were made at
each of them (``signoff run signoff/attn_cluster.toml --only design,bench``).
Each run passes from the commit of its own mend on, as listed below.

.. table:: Runs at each mend

   ===================================== ============ ====== =====
   Commit                                commit_fills resets mbist
   ===================================== ============ ====== =====
   Release 1.4 RTL with the new checks   FAIL         FAIL   FAIL
   First fill beat waits for its commit  pass         FAIL   FAIL
   Error events as four-phase requests   pass         pass   FAIL
   MBIST refusal held under acknowledge  pass         pass   pass
   ===================================== ============ ====== =====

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

The mutant checks pass at both levels. The last runs, with ``--only
bench,mutants`` on the same draw as before, caught 30 of 30 and 20 of 20
mutants at the top (cluster-mutants-1) and 27 of 30 and 18 of 20 in the
partition (segment-mutants-1). Before the checks of section 1 on the macros
and on MBIST, the top had caught 27 of 30 and 19 of 20 and the partition 27
of 30 and 18 of 20.

3.1 Caught by the new checks
----------------------------

The four survivors of the top's earlier draw are caught as listed below.

.. table:: Mutants caught by the new checks

   ======================================= =====================================================
   Mutant                                  Run and failure
   ======================================= =====================================================
   MBIST fail flags taken on every pclk    mbist_fault. The core reset clears the controller's
   edge while done is high                 flags while the synchronized done is still high, so
   (cluster_apb_registers.sv:441)          MBIST_FAIL0 reads 0 after the reset instead of 0x4
   BIST comparator of bank 2 against       mbist_fault. Every r0 of March C- misses the
   background 0 stuck (u_seg0,             stuck-at-1 bit in bank 2 of u_seg0, so MBIST_FAIL0
   segment_bank_array.sv:161)              reads 0 instead of 0x4
   Partition 1 clock held on               idle and one_partition. Partition 1's macros see
   (cluster_clock_control.sv:72)           clock edges in the idle window and during the
                                           one_partition case
   MBIST done flag not cleared by the      mbist and mbist_fault. The flag follows the
   core reset (cluster_bist_start.sv:119)  controller's done, which the reset clears at the
                                           first edge of the gated MBIST clock, so the flag
                                           falls two clk cycles late and the STATUS read at the
                                           first pclk edge of the reset sees it high
   ======================================= =====================================================

Each new check was seen to fail once. The mutants above, and two bad chip
enables, were written by hand behind plusargs into a copy of the RTL kept
outside the repository, and the runs were given wrong plusargs. The
failures are listed below.

.. table:: New checks on bad inputs

   ============================ ============================== ======================================================
   Check                        Bad input                      Failure
   ============================ ============================== ======================================================
   Fail flags after MBIST       Comparator of bank 2 against   register 0x18 read 0x00000000 expected 0x00000004
                                background 0 stuck at 0        during MBIST with a stuck bit
   Fail flags kept through      Flags taken on every edge      register 0x18 read 0x00000000 expected 0x00000004
   the core reset               with done high                 during rst_n after a failing MBIST
   Done low at the first pclk   Done flag without reset        register 0x0c read 0x00000008 expected 0x00000000
   edge of the core reset                                      (mask 0x00000008), in mbist and in mbist_fault
   Stopped partition clocks     Partition 1's hold reloaded    22680 clock edges on the macros of partition 1 during
                                every cycle                    the idle window; 144792 during the one_partition case
   Bank enables of partition 0  Every key bank enabled with    gen_bank[0] enabled on 16640 clock edges during the
                                each key word                  one_partition case, expected 8448
   Enables during MBIST         Banks enabled whenever BIST    gen_bank[0] enabled on 2578 clock edges during MBIST,
                                owns them                      expected 2560
   Fault placement              +fault_macro=u_seg9            +fault_macro=u_seg9 names 0 macros by their RTL paths
                                                               and 0 instances
   Fault plusargs               +fault_macro without           $error: +fault_macro needs a name, +fault_word=0..255,
                                +fault_word, or +fault_bit=64  +fault_bit=0..63 and +fault_value=0|1
   ============================ ============================== ======================================================

With the same copy and no mutant, all nine runs passed, and mbist_fault also
passed with the fault in macro 35 stuck at 0 and in bank 5 of every
partition (four flags).

3.2 Remaining survivors
-----------------------

The partition's five survivors of release 1.3 cannot be seen at the ports,
for the reasons below. Release 1.4's RTL adds a sixth (section 3.3). The arguments for bit 23, the group fields, the bank enable and the
busy term were also written as assertions into the copy of the RTL, and none
fired in any of the nine runs.

.. table:: Surviving mutants

   ========= ====================================== ===========================================================
   Level     Mutant                                 Reason
   ========= ====================================== ===========================================================
   Partition Last-group flag of the weights never   The flag's register is never loaded and keeps its power-up
             loaded (segment_softmax.sv:173)        value. The mutant check starts from all ones, so the flag
                                                    reads 1 and M and the sum are loaded after every group.
                                                    The merge takes them as soon as the walk's result arrives,
                                                    and the next walk, which starts only after every active
                                                    partition has ended its key walk, brings its first group
                                                    out of the softmax at least 2 cycles later (2.0 cycles at
                                                    least in every run). No test can change the start state.
                                                    From a start of zeros the drawn mutant fails sustained and
                                                    patterns at the first result, and in four states every
                                                    run with a walk fails there (see below).
   Partition Bit 23 of the rescaled sum stuck at 0  Equivalent at LANES 2. Before the rescale of group g the
             (segment_softmax.sv:278)               sum holds at most g groups of two weights of at most 2^15,
                                                    and g is at most 127, so it is at most 127 x 2^16 < 2^23,
                                                    and the shift only lowers it. At LANES 3 and 4 the bit can
                                                    be reached
   Partition Group fields pushed at word 1 instead  Equivalent. The address generator loads the group fields
             of word 0 (segment_value_walk.sv:76)   at word 0 and holds them over the eight words, so word 1
                                                    pushes the same entry. The score stage reads it when the
                                                    group's last word reaches L3 and the value walk after the
                                                    group's weights, and the count, one cycle late, only
                                                    feeds busy, which the G3 valid flag holds high in that
                                                    cycle. No input gives a group unequal fields across its
                                                    words, because its keys, limit and stride factor change
                                                    only between groups, so no case can be written
   Partition Bank enable loaded at every word       Equivalent. The bank enables follow from the group's keys,
             (segment_address_generator.sv:178)     limit and stride factor, which change only at a group's
                                                    end or a walk's start, so words 1 to 7 load the value
                                                    that word 0 loaded. The bank enable counts of
                                                    one_partition pass with it
   Partition Softmax busy term stuck at 0           Equivalent. group_valid, delta_valid, rescale_valid and
             (segment_softmax.sv:300)               weight_active are high only between the push of their
                                                    group into the value walk's queue, at its first G2 word,
                                                    and the group's value start, two cycles after its last
                                                    weight lane. The queue count is not zero in all that
                                                    time, so the value walk's own busy covers the term
   ========= ====================================== ===========================================================

The last-group mutant is shown by ``make mutant-last-group``. It runs
sustained in the four-state simulator, where registers start unknown, on the
RTL, which must end BENCH PASS, and on a copy of the RTL whose flag is never
loaded, which must end BENCH FAIL. The flag then stays unknown, so the
result load of every walk is unknown too, and the run fails at its first
result with out_data unknown. In that simulator the mutant fails every run but mbist_fault, which
has no walk. A check of the reset state cannot show it, because the flag has
no reset in the design either: it is unknown after reset with and without the
mutant, and differs only once the first group's weights load it. The mutant
stays a survivor of the sign-off's mutant check, which starts from all ones.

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

3.3 Release 1.4 survivor
------------------------

Release 1.4's read register in ``segment_result`` holds unless its block
select or the result register changed since its last load. The partition's
mutant check of release 1.4 (segment-signoff-11, and segment-mutants-2
before it) draws the same mutants as before and one more survivor: bit 2 of
``result_block`` stuck at 0 in the compare ``result_block != read_block``
(survivor 4). The merge reads the eight blocks of a result in order, so the
select never jumps from block 0 to block 4 or back, and in every other step
the compare still sees a change. The mutant is not equivalent: a reader
that jumped would get the wrong block. The locked bench cannot jump, so the
mutant is caught by ``make prove`` instead, whose proof of the read register
over every input sequence fails on it with a counterexample. The mutant
check passes its bar with 26 of 30 and 18 of 20.

