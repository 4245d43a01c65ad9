======================================
Ijolite-RA Repair Analyzer: Interface
======================================

.. sectnum::

Ports
=====

The repair analyzer (``repair_analyzer``) receives fail data on a
valid/ready stream in the clk domain, returns repair maps on a second
valid/ready stream in the same domain, and is configured through an APB3
slave in the pclk domain. The two clocks are asynchronous. Each data input
and output of the streams is registered at the port. The ports are listed
below with the edge of the die on which each is placed.

================  =========  =====  ==================  ==================
Port              Direction  Width  Clock               Edge
================  =========  =====  ==================  ==================
``fail_valid``    in         1      clk                 south
``fail_ready``    out        1      clk                 south
``fail_flags``    in         32     clk                 south
``fail_plane``    in         2      clk                 south
``fail_block``    in         10     clk                 south
``fail_word``     in         7      clk                 south
``res_valid``     out        1      clk                 north
``res_ready``     in         1      clk                 north
``res_data``      out        32     clk                 north
``res_last``      out        1      clk                 north
``psel``          in         1      pclk                north
``penable``       in         1      pclk                north
``pwrite``        in         1      pclk                north
``paddr``         in         12     pclk                north
``pwdata``        in         32     pclk                north
``prdata``        out        32     pclk                north
``pready``        out        1      pclk                north
``pslverr``       out        1      pclk                north
``pclk``          in         1                          north
``presetn``       in         1      asynchronous        north
``clk``           in         1                          northeast corner
``rst_n``         in         1      asynchronous        northeast corner
``scan_en``       in         1      static              west
``test_mode``     in         1      static              west
``scan_in``       in         8      clk (7: pclk)       west
``scan_out``      out        8      clk (7: pclk)       west
================  =========  =====  ==================  ==================

In functional operation ``test_mode`` and ``scan_en`` are 0, and in scan
shift both are 1. Bit *i* of ``scan_in`` and ``scan_out`` is
the input and output of scan chain *i*. Until scan is inserted,
``scan_out`` is held low and ``scan_in`` and ``scan_en`` have no effect. The
port timing budgets are given in the Specification, section 10.

Fail stream
===========

Beats
-----

A beat is transferred at a rising edge of ``clk`` at which ``fail_valid``
and ``fail_ready`` are both 1. It carries the fail flags of one word of one
page, with the fields below.

================  ==========================================================
Field             Meaning
================  ==========================================================
``fail_flags``    Bit *k* is 1 when column group 32 x ``fail_word`` + *k* fails
``fail_plane``    Plane, 0 to 3
``fail_block``    Block number in the plane, 0 to 1023
``fail_word``     Word of the page, 0 to 71
================  ==========================================================

A page has 72 words and 2,304 column groups. Column group *g* belongs to
repair group *g* / 256 and is column *g* mod 256 of it.

Order
-----

A region covers BLOCK_COUNT blocks of each plane, starting at BLOCK_FIRST,
with block numbers wrapping modulo 1024. It expects exactly
BLOCK_COUNT x 288 beats. Beat *n* of the region (counting from 0) must carry
plane *n* mod 4, block (BLOCK_FIRST + *n* / 288) mod 1024 and word
(*n* / 4) mod 72. The planes therefore rotate on each beat, and each plane
sends its words in order, block after block.

Stream errors
-------------

A beat whose plane differs from the expected one is a rotation error. A beat
with the expected plane but another block or word is an order error. The
first error of a region sets STATUS.STREAM_ERR and sets STATUS.ERR_KIND to 0
for a rotation error or 1 for an order error. Later errors of the region
change neither.

From the erroneous beat on, the analyzer still accepts beats but discards
them, until the full beat count of the region has been accepted. The region
then ends with the verdict STREAM_ERROR on all planes. No search runs, and
each plane's map is sent as a header and a node word with a node count of 0.
The list fields of LIST_Pp then describe only the beats before the error,
and their values are not specified further.

Flow control and throughput
---------------------------

``fail_ready`` comes from a register. It is 1 only while a region is
streaming and beats remain. It is 0 in reset, while idle, before the
configuration of a started region has reached the core, and after the last
beat of the region has been accepted. A beat offered while ``fail_ready`` is
0 is not accepted and can stay offered.

The analyzer accepts one beat in each cycle and does not stall a region. With
``fail_valid`` held at 1, a region of 128 blocks is accepted in 36,864
consecutive cycles. The specification's limit is 37,000 cycles from the
first to the last accepted beat of such a region.

Result stream
=============

Map words
---------

Each plane's repair map is a sequence of 32-bit words, whose type is given in
bits [31:28]. Bits not listed below are 0. The word formats are as
follows.

========  ========  ================================================================
Word      [31:28]   Fields
========  ========  ================================================================
Header    0x1       [25:24] plane, [19:16] verdict, [13:8] spare count (0 to 36),
                    [3:0] retire count (0 to 15)
Nodes     0x2       [23:0] node count
Spare     0x3       [19:16] repair group *r*, [11:0] column group 256\ *r* + column
Retire    0x4       [9:0] block number (BLOCK_FIRST + relative block) mod 1024
========  ========  ================================================================

A map always starts with the header and the node word. For REPAIRED, they
are followed by one spare word for each spared column group, in the order of
the spare slots (repair group 0 slots 0 to 3, then repair group 1 and so on),
and then by one retire word for each retired block, in the order of the
retire slots 0 to 14. For any other verdict the map ends after the node
word, and the spare and retire counts in the header are 0.

The node count is the number of branches that the search took, for
REPAIRED, NO_REPAIR and ABORTED. It is 0 for MUST_FAIL, LIST_OVERFLOW and
STREAM_ERROR, because no search runs. The spare and retire counts include the
column groups and blocks that had to be repaired before the search and those
chosen by it. How the slots are filled is given in the Specification,
sections 4 and 5.

Verdict codes
-------------

The verdict is a 4-bit code, in the header and in the VERDICT register, with
the values below.

======  ===============  ==============================================================
Code    Verdict          Meaning
======  ===============  ==============================================================
0       NONE             No verdict (reset value of the register)
1       REPAIRED         The map repairs all fails within the budgets
2       MUST_FAIL        A repair group needs more spares than its budget, or more
                         blocks must be retired than RETIRE_BUDGET
3       NO_REPAIR        The search found no repair within the budgets
4       ABORTED          The search needed more than NODE_LIMIT branches
5       LIST_OVERFLOW    The plane's fails did not fit in the 512-word list
6       STREAM_ERROR     The region had a stream error
======  ===============  ==============================================================

When several reasons apply, STREAM_ERROR has priority over MUST_FAIL, and
MUST_FAIL over LIST_OVERFLOW.

Order and flow control
----------------------

The maps of planes 0, 1, 2 and 3 are sent in this order, each once its plane
has a verdict. ``res_last`` is 1 on the last word of each map and 0 on the
other words. A word is transferred at a rising edge of ``clk`` at which
``res_valid`` and ``res_ready`` are both 1.

``res_valid``, ``res_data`` and ``res_last`` come from registers, and
``res_ready`` is registered at the port into a two-entry output buffer. A
word can therefore be accepted in each cycle while ``res_ready`` stays 1.
Once ``res_valid`` is 1, the word is held unchanged until it is accepted.
``res_ready`` can be held low for any time without loss of data.

The region ends when the maps of all four planes have been accepted. Only
then can the next region start.

APB
===

Transfers
---------

The register file is an APB3 slave with PREADY and PSLVERR, in the pclk
domain. ``paddr[11:2]`` selects a 32-bit register, and ``paddr[1:0]`` are
ignored.

The setup phase is registered. The address is decoded, and the read data
and PSLVERR are taken, at the end of the setup phase, so PRDATA, PREADY and
PSLVERR come from flops. PREADY is 1 in the access phase and 0 at other
times, so transfers have no wait states, and a read returns its data in the
access phase. A write takes effect at the end of the access phase.

PREADY is 0 while ``presetn`` is low and through the release of the reset
synchronizer. A master that samples PREADY at the rising edges of ``pclk``
sees 0 at the first three edges after ``presetn`` rises, counting from the
first edge that meets the synchronizer's recovery time. An access that is
pending at the third edge is taken at that edge, sees PREADY at 1 after it
and completes at the fourth edge. Later accesses have no wait states.

Errors
------

PSLVERR is 1 in the cycle in which PREADY is 1, and the access has no
effect, in the following cases:

* an access, read or write, to an address that is not in the register map
  (offsets 0x01C, 0x028, 0x02C and 0x050 to 0xFFC),
* a write to a read-only register (ID, STATUS, VERDICT, NODES_Pp, LIST_Pp),
* a write of 1 to CTRL.START while STATUS.BUSY is 1.

Reads of CTRL, reads and writes of ECC in the base revision, and writes of 0
to CTRL.START complete without error.

Registers
=========

Register map
------------

The registers are listed below with their fields and reset values. Unused
bits read 0 and ignore writes.

=============  ============  ========  ===========  =====================================================
Offset         Name          Access    Reset        Fields
=============  ============  ========  ===========  =====================================================
0x000          ID            RO        0x494A0100   [31:0] identification
0x004          CTRL          WO        0x00000000   [0] START, write 1 to start a region (reads 0)
0x008          REGION        RW        0x007F0000   [9:0] BLOCK_FIRST (0), [22:16] BLOCK_COUNT_M1 (127)
0x00C          SPARES        RW        0x04924924   [3\ *r* + 2:3\ *r*] SPARE_BUDGET of repair group *r*,
                                                    *r* = 0 to 8 (4 each)
0x010          RETIRES       RW        0x0000000F   [3:0] RETIRE_BUDGET (15)
0x014          NODE_LIMIT    RW        0x00FFFFFF   [23:0] NODE_LIMIT
0x018          ECC           see text  0x00000000   Reads 0 in the base revision
0x020          STATUS        RO        0x00000000   [0] BUSY, [1] DONE, [2] STREAM_ERR, [3] ERR_KIND
0x024          VERDICT       RO        0x00000000   [4\ *p* + 3:4\ *p*] verdict of plane *p*
0x030 + 4p     NODES_Pp      RO        0x00000000   [23:0] node count of plane *p*
0x040 + 4p     LIST_Pp       RO        0x00000000   [9:0] list words (0 to 512), [26:16] listed
                                                    entries (0 to 1,024), [31] LIST_OVERFLOW
=============  ============  ========  ===========  =====================================================

Configuration
-------------

REGION gives the first block of the region (BLOCK_FIRST) and the number of
blocks less one (BLOCK_COUNT_M1), so BLOCK_COUNT is 1 to 128. SPARES holds
the number of spare column groups that each repair group may use, from 0 to
4. A field written with a value above 4 is stored as 4, so writing
0x3FFFFFFF stores 0x04924924. RETIRES holds the number of blocks that may be
retired, 0 to 15. NODE_LIMIT is the largest number of branches that a search
may take, 0 to 2\ :sup:`24` - 1. A limit of *K* allows exactly *K* branches,
and a limit of 0 makes any plane that needs a branch ABORTED.

The ECC register belongs to the ECC-tolerance revision, in which it holds the
allowance of 0 to 7 failing groups for each codeword span. In the base
revision it reads 0 and ignores writes.

Control and status
------------------

A write of 1 to CTRL.START while BUSY is 0 starts a region. REGION, SPARES,
RETIRES and NODE_LIMIT are copied for the region in the cycle of the write,
so a later write to them applies to the next region only.

BUSY reads 1 from the cycle after the START write until the region has ended
and its final status (verdicts, node counts, list counts and DONE) can be
read. BUSY reads 0 at most 12 pclk plus 11 clk periods after the last word of
the map of plane 3 has been accepted. When BUSY reads 0 after a region, all
status fields hold the final values of that region.

DONE is set when a region ends and is cleared when the next region starts.
STREAM_ERR and ERR_KIND describe the last region. ERR_KIND reads 0 when
STREAM_ERR is 0. VERDICT, NODES_Pp and LIST_Pp give each plane's verdict,
node count and list counts. The node count is the one sent in the map. The
list counts are the number of words written to the plane's list and the
number of fails in them, and LIST_OVERFLOW is set when a 513th word was
needed.

The status fields other than BUSY come from a snapshot of the core that is
taken as a whole, so all fields of one snapshot are consistent. Snapshots are
renewed continuously. Outside the resets of section 6, a status read returns
a snapshot at most 9 pclk plus 6 clk periods old (about 12 pclk cycles at the
nominal clocks). Both bounds of this section are derived in the
Specification, section 7.

VERDICT, NODES_Pp and LIST_Pp read 0 from the region start. A plane's list
counts grow as its fails are listed, and its verdict and node count appear
when its map starts, after the map before it has been accepted. A read
within one snapshot age after ``fail_ready`` rises for the region
(Specification, section 2.5) can still show the previous region.

Resets
======

Reset length
------------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released synchronously inside the block. Each
must be held low for at least eight periods of the slower of the two clocks
(160 ns at the nominal clocks), with both clocks running. The reason is
given in the Specification, section 2.3. No port accepts a transfer while
the logic behind it is in reset: ``fail_ready`` and ``res_valid`` are 0 while
the clk domain is in reset, and PREADY is 0 while the pclk domain is.

Core reset alone
----------------

When ``rst_n`` is asserted alone, the region in progress is abandoned.
``fail_ready`` and ``res_valid`` fall at once, without waiting for a clock
edge. A map that was being sent is not completed. After release the core is
idle, and ``fail_ready`` stays 0 until the next region starts.

The registers of the pclk domain keep their values and APB transfers go on
as usual. BUSY falls, and the status fields read their reset values (DONE 0,
verdicts 0, counts 0) after the next snapshot. A START written while the core
is in reset is accepted, and the region starts when the core leaves reset.
A START that meets a core reset before its ``fail_ready`` has risen either
starts its region when the core leaves reset or is abandoned. Once
``fail_ready`` has risen, ``rst_n`` abandons the region and BUSY falls. A
START never starts more than one region.

APB reset alone
---------------

When ``presetn`` is asserted alone, all registers return to their reset
values, and PREADY stays 0 until after the third ``pclk`` edge after release
(section 4.1). A region in progress continues with the configuration that it
was started with, and its maps are sent. Once PREADY is 1 again, BUSY reads 1 until the region
ends, and the status is updated by the following snapshots.

A START whose configuration transfer is still open when ``presetn`` is
asserted either starts the region with the configuration written before the
START, or does not start it. A region never starts with a configuration that
the reset has changed.

Both resets
-----------

When both resets are asserted together, or overlap, the region in progress
is abandoned and all registers return to their reset values. After both are
released the block is idle. The order in which they are released is free.

Test mode
---------

While ``test_mode`` is 1, both internal resets are held inactive.
``rst_n`` and ``presetn`` must be held high while shifting, because the two
flops of each reset synchronizer are scan cells that these pins clear.

Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
register or resource.

=========================================  ====================================================================
Situation                                  Outcome
=========================================  ====================================================================
Configuration write while a region runs    The write is accepted and applies to the next region only.
START while BUSY is 1                      PSLVERR, no effect on the region or the registers.
Configuration write and START              Applied in APB order. A configuration written in an earlier
                                           transfer than the START applies to the region it starts.
Status read while the status changes       A consistent snapshot, at most 9 pclk plus 6 clk periods old
                                           (section 5.3). Reads of two registers can come from two
                                           snapshots. After BUSY reads 0, the status is final and stable.
Result back-pressured while a plane        The map waits in plane order. The solver of the finished plane
finishes                                   holds its slots until its map has been sent. No data are lost,
                                           and the next START is refused until all four maps are accepted.
Beat offered while idle or in reset        Not accepted, because ``fail_ready`` is 0.
Beat offered after the last beat           Not accepted, because ``fail_ready`` is 0.
Beat offered in the first cycle after      Not accepted, because the core is idle.
``rst_n`` is released
APB access in the first cycle after        Extended with PREADY at 0 until the third ``pclk`` edge after
``presetn`` is released                    release, then completed at the fourth edge.
START while the core is in reset           Accepted. The region starts when the core leaves reset.
START that meets ``rst_n`` before its      The region starts when the core leaves reset, or is abandoned.
``fail_ready`` has risen                   A START never starts more than one region (section 6.2).
``rst_n`` alone during a region            Region abandoned, registers kept, BUSY falls (section 6.2).
``presetn`` alone during a region          Registers reset, region completed with its configuration
                                           (section 6.3).
``presetn`` during a configuration         The region starts with the written configuration or not at all.
transfer
Both resets                                Block idle with reset values. The order of release is free.
=========================================  ====================================================================
