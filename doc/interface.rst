.. ------------------------------------------------------------------
.. interface.rst : Ravellin-BAS ports, registers and behaviour
.. ------------------------------------------------------------------

==========================================
Ravellin-BAS interface specification
==========================================

1 Overview
==========

Ravellin-BAS receives one frame of 4-bit gray levels for 16,384 apertures
over eight 64b/66b lanes, puts the levels into aperture order with a Benes
network, and holds each frame in one of two frame banks until a shot strobe
sends it to the plate-link transmitter as 256 words of 256 bits. This
document gives everything that is seen at the ports and registers of the top
level (``bas_top``) and of the lane partition (``bas_lane``), fully enough to
build a testbench from. All times are in core clock cycles (1.0 ns) unless
stated otherwise.

2 Lane format
=============

2.1 Blocks and PHY words
------------------------

A PHY word (``lane<i>_rx_data[131:0]``) holds two 66-bit blocks. Bits [65:0]
are the first block on the line and bits [131:66] the second. A word is
accepted on a rising lane clock edge at which ``lane<i>_rx_valid`` is high;
a word with ``rx_valid`` low is ignored as if it had never been sent. Within
a block, bits [1:0] are the sync header and bits [65:2] the 64-bit payload,
with payload bit 0 in block bit 2.

The sync header is 2'b01 (bit 0 set) for a data block and 2'b10 for a
control block. The values 2'b00 and 2'b11 are invalid.

2.2 Scrambling
--------------

Every payload bit is scrambled, control blocks included, with the
self-synchronous polynomial x^58 + x^39 + 1. The payload bits of all blocks
form one stream in line order (first block before second block, payload bit
0 first), and the sync headers are not part of it. For stream bit ``t``:

* scrambled ``s[t] = d[t] ^ s[t-39] ^ s[t-58]``
* descrambled ``d[t] = s[t] ^ s[t-39] ^ s[t-58]``

so the receiver recovers the data 58 bits after any start or error.

2.3 Control blocks
------------------

The descrambled payload of a control block identifies it by its low byte.
The table lists the three kinds. Any other control payload is an unknown
block.

============  ===========  ==============================================
Block         bits [7:0]   Other fields
============  ===========  ==============================================
Idle          ``0x1E``     bits [63:8] zero
AM            ``0x4B``     [10:8] logical lane number, [15:11] zero,
                           [31:16] frame number, [63:32] ``0x9A3C_65D2``
CRC           ``0x87``     [31:8] zero, [63:32] CRC-32 of the frame
============  ===========  ==============================================

A control block is recognised only if every field that the table fixes
(low byte, zero fields and the AM's upper constant) matches.

2.4 Frames
----------

A frame on a lane is one AM block, 128 data blocks and one CRC block, in
that order with nothing between them, followed by at least two idle blocks. The receiver also accepts a single
idle block between frames.
The transmitter sends one frame on every lane in each frame period of at
least 66 PHY words and fills the rest of the period with idle blocks.
The lane-to-lane skew at the ports is at most 250 ns, gaps in ``rx_valid``
included, so every block of a frame is accepted on the latest lane no more
than 250 ns after the same block on the earliest lane.

Data blocks are paired into 128-bit lane words: the first data block after
the AM gives bits [63:0] of lane word 0 and the second gives bits [127:64],
and so on up to lane word 63.

The CRC field is the IEEE 802.3 CRC-32 (reflected, initial value
``0xFFFF_FFFF``, final inversion, the value that ``zlib.crc32`` returns) of
the 1,024 bytes made of the descrambled payloads of the 128 data blocks in
line order, byte ``b`` of a payload being bits [8b+7:8b].

3 Partition ``bas_lane``
========================

3.1 Ports
---------

The partition is hardened once and placed eight times. Every signal on its
north and west edges is in the core clock domain or is a scan signal.

======================  ====  =====  =========  ===============================================
Port                    Dir   Width  Clock      Function
======================  ====  =====  =========  ===============================================
``lane_clk``            in    1                 Recovered lane clock
``lane_rst_n``          in    1      async      Lane reset, active low
``rx_data``             in    132    lane_clk   PHY word
``rx_valid``            in    1      lane_clk   PHY word valid
``core_clk``            in    1                 Core clock
``core_rst_n``          in    1      core_clk   Core reset from the top, active low (note 1)
``dsk_start_valid``     out   1      core_clk   A frame start is recorded
``dsk_start_num``       out   16     core_clk   Frame number of the latest recorded start
``dsk_at_start``        out   1      core_clk   Read pointer is at the latest recorded start
``dsk_word_avail``      out   1      core_clk   Deskew buffer holds an unread word
``dsk_crc_ok``          out   1      core_clk   CRC verdict of the latest frame whose word 63 was written
``dsk_align``           in    1      core_clk   Move the read pointer to a recorded start
``dsk_align_lsb``       in    1      core_clk   Bit 0 of the frame number to align to
``dsk_rd_en``           in    1      core_clk   Read one word
``dsk_rd_data``         out   128    core_clk   Read data, two cycles after ``dsk_rd_en``
``sts_block_lock``      out   1      core_clk   Sync-header lock
``sts_am_lock``         out   1      core_clk   AM lock
``sts_lane_num``        out   3      core_clk   Logical lane number of the latest AM
``sts_flush``           out   1      core_clk   The lane's core side is flushing
``sts_crc_err``         out   1      core_clk   One-cycle pulse: a frame's word 63 was written with a failed verdict
``sts_overflow``        out   1      core_clk   Occupancy exceeded 64, or a loss-flagged entry was taken, since the last align
``scan_en``             in    1                 Scan shift enable
``scan_mode``           in    1                 Test mode: resets from ports, clock gates open
``scan_in``             in    2                 Chain inputs: [0] lane domain, [1] core domain
``scan_out``            out   2                 Chain outputs: [0] lane domain, [1] core domain
======================  ====  =====  =========  ===============================================

Note 1: ``core_rst_n`` is synchronous to ``core_clk`` for the core-domain
logic. It also enters the lane domain, as an asynchronous input, through the
reset synchronizer that flushes the EB's lane side.

3.2 Block lock
--------------

The receiver looks for the block boundary at one of 66 bit offsets. At each
accepted word both sync headers are tested. Lock is declared after 64
consecutive valid headers at one offset. While not locked, an invalid header
moves the offset by one bit (a slip) and restarts the count. While locked,
the headers are counted in fixed windows of 64 (32 PHY words). The first
window starts with the header after the one that declares lock, and each
later window where the last one ended. 16 invalid headers within one window
end the lock, and the search starts again at the next offset.
``sts_block_lock`` shows the lock state.

3.3 AM lock and framing
-----------------------

Descrambled blocks are examined only while block lock holds. The AM lock
state machine starts in search and takes the first AM as the start of a
frame, which sets ``sts_am_lock``. It then expects 128 data blocks and a CRC
block. After the CRC block, any number of idle blocks may follow, then the
next AM. In search, every block other than an AM is dropped.

AM lock is lost, and search begins again at the next block, when:

* a block among the 128 expected data blocks is not a data block,
* the block after the 128th data block is not a CRC block,
* between frames, a block is neither idle nor AM, or an AM follows the CRC
  block with no idle block between them,
* block lock is lost.

A loss of AM lock inside a frame, from its AM up to its CRC block, cuts the
frame, whatever its cause. A cut frame delivers no word 63 and so no
verdict. The lane's next entry, which is always the marker of the next AM,
carries the loss flag of section 3.4.

3.4 Elastic buffer
------------------

The lane side writes entries into an ``EB_DEPTH``-entry register FIFO and
the core side reads them. Each entry is a 128-bit lane word with two flags.
An entry with the frame-start flag is a marker: word bits [15:0] hold the
frame number and bits [18:16] the lane number of the AM. Lane word 63 is held
until the CRC block has been checked, and its entry carries the CRC-verdict
flag and the verdict. A frame therefore gives 65 entries: its marker and its
64 lane words. The lane side makes at most one entry per lane clock cycle. The core side
takes one entry per core cycle, so the EB cannot fill while both clocks run.
An entry made while it is full is dropped, and the next entry written
carries a loss flag. The marker that follows a cut frame (section 3.3)
carries the same flag. When the core side takes an entry with that flag it
sets ``sts_overflow``, so an aligned tile leaves alignment and discards the
frame in progress instead of delivering it with words missing.

The pointers are Gray coded. For a depth that is not a power of two they
use the cyclic Gray code of length 2 x ``EB_DEPTH`` taken from the reflected
code, starting at value 2^(n-1) - ``EB_DEPTH`` where n is the pointer width,
so every step, the wrap included, changes one bit.

An entry is written into the deskew buffer 6 lane cycles plus 5 to 7 core
cycles after the ``lane_clk`` edge that accepts the PHY word holding the
entry's last block, which is 35.7 to 37.7 ns with a 195.3125 MHz lane clock
and a 1.0 GHz core clock. A marker's number shows on ``dsk_start_num`` from
that core edge. The lane side takes the 6 lane cycles up to the EB write.
The first core edge that samples the new write pointer follows within one
core cycle, or within two if the synchronizer's first flop misses the
change, and the entry is written 5 core cycles after that edge. An RTL
simulation, whose synchronizers never miss, gives 5 to 6 core cycles (35.7
to 36.7 ns). These figures hold when the next PHY word is accepted at the
following lane edge. The block aligner keeps each PHY word until the next
one arrives, so a gap in ``rx_valid`` after a word delays its entries by the
length of the gap. Lane word 63 waits for its CRC block, and its entry is
timed from the PHY word that holds the CRC block, which is one word later
when the CRC block starts a PHY word. A block that spans two PHY words is
timed from the first of them.

3.5 Deskew buffer
-----------------

The core side of the EB takes one entry per core cycle when one is
available. A lane word is written into the deskew buffer (128 bits by 64
words, two ``fakeregfile_64x64``) at the write address, which then
increments modulo 64. A marker records a frame start: its address (the
current write address), frame number and lane number. The two latest starts
are kept. A verdict updates ``dsk_crc_ok`` in the cycle its word is written,
and a failed verdict pulses ``sts_crc_err``.

``dsk_start_valid`` is high once a start has been recorded since the last
flush or loss-flagged entry, and ``dsk_start_num`` and ``sts_lane_num`` are
those of the latest.

An entry with the loss flag (section 3.4) sets ``sts_overflow`` and makes the
buffer forget the starts recorded before it, as a flush does, since the
words behind those starts are incomplete. A flagged marker is recorded as
the only start. After a hold of the core clock while aligned, the frame in
progress, the frames whose words were dropped and a frame whose marker was
already in the EB before the drops are all lost, and the tile realigns on the
next complete frame.

The buffer has an occupancy count of 0 to 127. A write adds one, a read
removes one, and the count saturates at 127. A read and a write in the same
cycle leave the count unchanged. An occupancy above 64 means that an unread
word has been overwritten: ``sts_overflow`` is then set and stays set until
the next ``dsk_align`` or flush. It is also set before the first align
whenever the occupancy passes 64, and the top ignores it while not aligned.
``dsk_word_avail`` is high while the occupancy is above zero.

On ``dsk_align``, the read pointer moves to the latest start if bit 0 of its
number equals ``dsk_align_lsb``, and the occupancy becomes the number of
words written since that start. Otherwise, if the older start matches, the
read pointer moves there and the occupancy becomes that number plus 64,
which is an overflow whenever a word has been written since the latest
start. If neither matches, the pointer is left alone and ``sts_overflow`` is
set. ``sts_overflow`` is cleared by the align itself before these rules
apply. An entry taken in the cycle of a ``dsk_align`` counts after the
align. The align uses the starts recorded before that cycle, a word written
in that cycle counts in the occupancy, and a marker or a loss flag taken in
that cycle acts on the state that the align leaves. A ``dsk_rd_en`` in the
cycle of a ``dsk_align`` is ignored.

Because a frame is exactly 64 words, the older and the latest start share an
address. A lane aligned to its older start with no word written since its
latest start holds the older frame whole, at an occupancy of 64. Its next
write overflows unless the read of the same address comes in an earlier
cycle, in which case the lane delivers the older frame's words.

Every deskew output shows the effect of a write, a ``dsk_rd_en`` or a
``dsk_align`` at most one cycle after the edge that takes it, because the
top samples them once and releases at most every four cycles.

``dsk_rd_en`` reads the word at the read pointer, which then increments. The
word appears on ``dsk_rd_data`` two cycles later and stays there until the
next read. ``dsk_at_start`` is high when a start is recorded and the read
pointer equals the latest start's address. Reads at a zero occupancy are
ignored, even when a word is written at the same edge, and ``dsk_rd_en``
must not be high in two consecutive cycles.

A read and a write of one address in the same cycle happen only at an
occupancy of 64, when the read pointer is a whole frame behind the write
address, or after the count has saturated at 127, when it no longer follows
that distance and ``sts_overflow`` is already set until the next
``dsk_align`` or flush. An occupancy of 64 is the case on a lane that runs
64 lane words ahead of the latest lane, a lag of at least 327.7 ns and so
beyond the limit of section 2.4, and in the first reads after an align to a
frame whose 64 words have all been written. The regfiles' write and read
clocks are gated separately, so the word that such a read returns depends on
the corner. At 64 the write therefore counts as a write to a full buffer and
sets ``sts_overflow``, and an aligned tile discards the frame being read
(section 4.2). The read and the write still take place, and the count stays
at 64.

3.6 Resets of the partition
---------------------------

The table gives the effect of each reset alone.

==================  =========================================================================
Reset               Effect
==================  =========================================================================
``lane_rst_n`` low  Block lock, AM lock, descrambler and the EB's lane side are cleared.
                    The core side flushes (``sts_flush`` high): the EB and the deskew buffer
                    are emptied (write address and read pointer back to 0) and the recorded
                    starts are forgotten. The flush lasts until the lane side has left
                    reset and its pointer value has reached the core.
                    ``dsk_start_valid`` falls; ``dsk_crc_ok``, ``dsk_start_num`` and
                    ``sts_lane_num`` keep their values.
``core_rst_n`` low  Every core-domain register of the partition is cleared and the EB's lane
                    side is flushed. The core side stays in flush (``sts_flush`` high) until
                    the lane side has been flushed and its pointer value has reached the core.
                    Block lock and AM lock are kept. Entries made during the flush are lost,
                    so the next complete frame starts at the next AM.
==================  =========================================================================

While ``sts_flush`` is high, ``dsk_align`` and ``dsk_rd_en`` are ignored.

Neither side moves a Gray pointer while the other samples it. The side that
resets holds the other in flush, through a reset synchronizer that catches a
pulse of any width, for as long as the pointer can move.

4 Top level ``bas_top``
=======================

4.1 Ports
---------

The table lists every top-level port. Port directions are seen from the
tile.

=========================  ====  =====  ==========  ===========================================
Port                       Dir   Width  Clock       Function
=========================  ====  =====  ==========  ===========================================
``core_clk``               in    1                  Core clock, 1.0 GHz
``core_rst_n``             in    1      async       Core reset, active low
``lane<i>_clk``            in    1                  Lane i clock, 195.3125 MHz (i = 0 to 7)
``lane<i>_rst_n``          in    1      async       Lane i reset, active low
``lane<i>_rx_data``        in    132    lane<i>     Lane i PHY word
``lane<i>_rx_valid``       in    1      lane<i>     Lane i PHY word valid
``tx_data``                out   256    core_clk    Frame word
``tx_valid``               out   1      core_clk    Word valid
``tx_first``               out   1      core_clk    Word 0 of a frame
``tx_last``                out   1      core_clk    Word 255 of a frame
``tx_ready``               in    1      core_clk    Transmitter accepts the word
``shot_strobe``            in    1      core_clk    Shot strobe
``apb_pclk``               in    1                  APB clock, 100 MHz
``apb_presetn``            in    1      async       APB reset, active low
``apb_psel``               in    1      apb_pclk    APB4 select
``apb_penable``            in    1      apb_pclk    APB4 enable
``apb_pwrite``             in    1      apb_pclk    APB4 write
``apb_paddr``              in    12     apb_pclk    APB4 byte address
``apb_pwdata``             in    32     apb_pclk    APB4 write data
``apb_pstrb``              in    4      apb_pclk    APB4 write strobes
``apb_pprot``              in    3      apb_pclk    APB4 protection, ignored
``apb_pready``             out   1      apb_pclk    APB4 ready
``apb_prdata``             out   32     apb_pclk    APB4 read data
``apb_pslverr``            out   1      apb_pclk    APB4 error
``scan_en``                in    1                  Scan shift enable
``scan_mode``              in    1                  Test mode
``scan_in``                in    20     shift       Chain inputs
``scan_out``               out   20     shift       Chain outputs
=========================  ====  =====  ==========  ===========================================

Scan chain ``2i`` is lane i's lane-domain chain and ``2i+1`` its
core-domain chain inside the partition. Chains 16 to 18 hold the top's core
domain and chain 19 its APB domain. In functional mode ``scan_mode`` and
``scan_en`` are low.

4.2 Alignment and release
-------------------------

While the enable bit (``CTRL[0]``) is set and the tile is not aligned, the
deskew controller aligns when every lane has a recorded start, all latest
starts have one frame number, lane i reports logical lane number i, every
lane has block and AM lock, no lane is flushing, and that frame number is
not the number of the frame whose word 0 was released or refused last (only
that one number is kept, and a core reset or a cleared enable bit forgets
it). A frame is therefore never delivered twice after a loss of alignment. It then
pulses ``dsk_align`` with bit 0 of the number to all lanes, and the tile is
aligned.

While aligned, the controller releases a merge word (one ``dsk_rd_en`` to
all eight lanes in the same cycle) whenever every lane has a word available
and at least four cycles have passed since the previous release. The
releases of a frame are counted as merge words 0 to 63.

At merge word 0 of every frame, every lane must have ``dsk_at_start`` high
and all ``dsk_start_num`` must be equal. If the check fails, word 0 is not
released and no bank is touched. The tile leaves alignment, and the
frame in progress is discarded, when that check fails, when any lane loses
block or AM lock, changes its lane number, overflows or flushes, or when the
enable bit is cleared. A discarded frame's bank returns to empty and the
event is counted in ``ALIGN_LOSSES``, which counts every exit from
alignment, a cleared enable bit included. Alignment is then sought again.

A frame counts as complete only once every read of it is known to have been
taken, two cycles after the release of merge word 63, so a loss of alignment
in those two cycles also discards it. A frame cut on any lane by a loss of AM
lock (section 3.3) is never delivered. The tile leaves alignment when that
lane loses AM lock. If it aligns to the cut frame in the short time between
the return of AM lock and the arrival of the lane's flagged marker at its
deskew buffer, the ``sts_overflow`` of that marker reaches the controller no
later than the lane's first word of the next frame, so no word of that frame
is released as a word of the cut one.

The frame's CRC verdict is the AND of the eight ``dsk_crc_ok`` values
sampled with merge word 63.

4.3 Merge and Benes network
---------------------------

Merge word m of a frame carries one 128-bit lane word from each lane and
gives groups g = 4m + k, k = 0 to 3. Group g takes bits [32k+31:32k] of
every lane word. Benes input j (0 to 63) is the 4-bit level in bits
[32k+4(j%8)+3 : 32k+4(j%8)] of lane j/8's word.

The network has 64 lines and 11 stages s = 0 to 10 of 32 switches. Stage s
works on line index bit b = 5 - s for s up to 5 and b = s - 5 after that.
Switch k of stage s joins lines p and p + 2^b, where p is k with a zero bit
inserted at position b. A switch whose setting is 1 swaps its two lines, and
a setting of 0 passes them. Output o of the group is line o after stage 10.
An output whose dead flag is set is given level 0.

4.4 Map
-------

Each group has a 512-bit map entry. The table gives its fields.

==============  =====================================================
Bits            Contents
==============  =====================================================
[351:0]         Switch settings, stage s switch k at bit 32s + k
[415:352]       Dead flags, output o at bit 352 + o
[511:416]       Reserved, stored but without effect
==============  =====================================================

Map SRAM 0 holds bits [255:0] and map SRAM 1 bits [511:256], at the group
number. An entry is loaded by writing the 16 staging words
(``MAP_STAGE0`` to ``MAP_STAGE15``, word w holding bits [32w+31:32w]) and then
the group number to ``MAP_COMMIT``. The core writes both SRAMs in one cycle
in which the crossbar does not read the map, so each group changes at once.
A group read before that cycle uses the old entry and one read after it the
new entry. A commit during traffic waits at most one frame. Map contents are
not reset and are kept through every reset.

4.5 Frame banks
---------------

Bank A and bank B each hold one frame of 256 groups of 256 bits, group g at
address g, with output o in bits [4o+3:4o]. Each bank is empty, filling,
full or unloading.

A frame goes to the bank after the one that last became full (bank A after
a core reset). If that bank is not empty when the frame's group 0 is
written, the whole frame is dropped and counted in ``FRAMES_DROPPED``. A bank becomes
full when its 256 groups are written. Its verdict is the frame's CRC verdict.

A shot strobe event is a rising edge of ``shot_strobe`` as sampled by
``core_clk``. At a strobe event, the oldest full bank starts to unload if no
bank is unloading, the event is counted in ``FRAMES_DELIVERED`` and the
cycles since that bank became full are stored in ``STROBE_MARGIN``.
Otherwise the event is counted in ``STROBES_MISSED`` and has no other
effect. After its last word is taken the bank becomes empty.

Unload word n (0 to 255) is group address {n[6:0], n[7]}: the even groups in
order and then the odd groups. A frame whose verdict failed is unloaded as
256 all-zero words.

4.6 Transmitter port
--------------------

``tx_data`` and the flags are valid while ``tx_valid`` is high and are held
until a cycle in which ``tx_valid`` and ``tx_ready`` are both high. ``tx_first``
marks word 0 and ``tx_last`` word 255 of each frame. The transmitter must
discard any unfinished frame when it takes a word with ``tx_first``: that is
the only way in which a frame cut by a core reset is seen. ``tx_valid``
may fall only after a transfer or at a core reset.

4.7 Strobe window
-----------------

With two banks, the strobe for frame n must come after bank n is full and
at least 262 cycles before the group 0 write of frame n+2, or frame n+2 is
dropped. The bank becomes full about 385 ns after the start of the latest
lane's AM word for that frame: 65 PHY words to its CRC block, the crossing
into the core domain, the release of the last merge word and the eight-cycle
pipeline. At a frame period T the window is therefore about 2T - 590 ns wide
(84 ns at the minimum period of 66 PHY words, as measured by the strobe run
of the testbench on the RTL). Both figures move by up to one PHY word with
the lane phases, so the testbench accepts 385 +/- 20 ns and 2T - 590 +/- 12 ns. Its position moves with the lane skew, which is
static for a given link, and ``STROBE_MARGIN`` lets the strobe phase be set
once.

4.8 APB registers
-----------------

The registers are 32 bits wide at word addresses. An access to an unmapped
address, a write to a read-only register, and an access to a core-domain
register that meets a core reset or starts while the core domain is in reset
end with ``apb_pslverr``. The APB side learns of a core reset through its
reset synchronizer, so an access meets a core reset when ``core_rst_n`` falls
more than three ``apb_pclk`` cycles before the access ends (two synchronizer
stages and the cycle that turns the access into an error). An access that ends
sooner may end without error. A register that it wrote then reads its reset
value, while a committed map entry stays, since the map is never reset.
The first access after ``apb_presetn`` rises may start in any cycle, even
while the APB side's own synchronized reset is still active: it is held until
the slave is live and is then served normally, never dropped.

A master that is reset ends its transfer before the slave's own synchronized
reset arrives. The slave therefore abandons a core-domain access as soon as
``apb_psel`` and ``apb_penable`` are not both high, and waits three
``apb_pclk`` cycles after an abandon or its own reset before it takes the next
transfer, so that an acknowledge of the abandoned access never answers a
later one. The core completes an abandoned access at most once. The table gives the map; counters wrap and are
cleared by a core reset.

=======  ====================  ======  ======  ==============================================
Offset   Register              Access  Domain  Contents
=======  ====================  ======  ======  ==============================================
0x000    ``ID``                RO      APB     ``0x4241_5301``
0x004    ``CTRL``              RW      core    [0] enable
0x008    ``STATUS``            RO      core    [0] aligned, [2:1] bank A state, [4:3] bank B state
                                               (0 empty, 1 filling, 2 full, 3 unloading)
0x00C    ``LANE_STATUS``       RO      core    [7:0] block lock, [15:8] AM lock, [23:16] flush
0x010    ``FRAMES_DELIVERED``  RO      core    Strobe events that started an unload
0x014    ``FRAMES_DROPPED``    RO      core    Frames dropped for a full bank
0x018    ``STROBES_MISSED``    RO      core    Strobe events with no full bank or a bank unloading
0x01C    ``CRC_FAILS``         RO      core    Frames filled with a failed verdict
0x020    ``ALIGN_LOSSES``      RO      core    Times the tile left alignment
0x024    ``STROBE_MARGIN``     RO      core    [15:0] cycles from bank full to the strobe, saturating
0x028    ``FILL_CYCLES``       RO      core    [15:0] cycles from the group 0 write to the group 255
                                               write of the latest filled frame, plus one, saturating
0x040    ``MAP_STAGE0-15``     RW      APB     Map staging words, byte strobes honoured, not reset
0x080    ``MAP_COMMIT``        RW      core    [7:0] group number to commit; reads the last committed
=======  ====================  ======  ======  ==============================================

Bits outside the listed fields read as zero, and writes to them have no
effect.

APB-domain registers answer with ``apb_pready`` in the access phase's first
cycle. An address with bits [11:8] not zero or bits [1:0] not zero is
unmapped. A write to ``CTRL`` or ``MAP_COMMIT`` with ``apb_pstrb[0]`` low has
no effect and ends without error. The core acknowledges a commit after both
map SRAMs have been written, so the staging words must stay unchanged until
the access ends. A core-domain access is passed to the core over a four-phase level
handshake with held address and data, and ends when the core's
acknowledge returns, after about three APB cycles. One access is in flight
at a time.

4.8.1 Counting conventions
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank counts as full from the cycle after its group-255 write is decided,
one cycle before the SRAM write. ``STROBE_MARGIN`` counts the cycles from then
to the cycle after ``shot_strobe`` is first sampled high. ``FILL_CYCLES`` is
256 when the groups of a frame are written in consecutive cycles. The strobe
sampling register resets high, so a strobe that is already high when the
reset ends is not an event. ``tx_first`` and ``tx_last`` are low whenever
``tx_valid`` is low.

4.9 Resets of the top level
---------------------------

The table gives the effect of each reset alone. A reset asserts
asynchronously and is released through a synchronizer in its own domain, so
no port changes except at an edge of its own clock.

=====================  =========================================================================
Reset                  Effect
=====================  =========================================================================
``core_rst_n`` low     Every core-domain register is cleared, the enable bit included, and each
                       EB's lane side is flushed. Block and AM lock, the map contents and the APB
                       side are kept. ``tx_valid`` falls at the edge at which the synchronized
                       reset reaches the transmitter port (section 4.10) and stays low until the
                       crossbar delivers again. A word shown with ``tx_valid`` high before
                       that edge is taken at it by a transmitter with ``tx_ready`` high, as
                       an ordinary transfer of the cut frame. A frame cut by the reset ends without
                       ``tx_last``, and the next frame starts with ``tx_first``. All partitions
                       leave reset in the same cycle.
``lane<i>_rst_n`` low  Lane i's PCS and EB are cleared and its core side flushed, the tile leaves
                       alignment and the frame in progress is discarded. Lane i's words up to its
                       next AM are lost.
``apb_presetn`` low    The APB slave and its half of the handshake are cleared. The core keeps
                       running with its configuration. The staging words are not reset.
=====================  =========================================================================

4.10 Reset timing
-----------------

``core_rst_n`` is synchronized once at the top (two catch stages and two plain
stages) and passes one more plain stage, equal for every partition and for
the top's own logic, so all core-domain logic leaves reset in the same cycle.
``tx_valid`` falls at the fourth ``core_clk`` edge after ``core_rst_n`` falls,
and the core logic leaves reset about six edges after ``core_rst_n`` rises.
In test mode (``scan_mode`` high) every reset comes straight from its port.
``scan_mode`` may change only while no reset is asserted and no lane is
flushing, since the reset synchronizers and their bypass are switched by it.

4.11 Requests that meet
-----------------------

The table gives the outcome wherever two requests can meet on one address
or resource.

============================================  =================================================
Case                                          Outcome
============================================  =================================================
APB commit and crossbar read of one group     The crossbar reads first; the commit takes the
                                              next cycle with no read. The group uses the old
                                              or the new entry whole, never a mix.
Deskew read and write of one address          Only at occupancy 64, or after the count has
                                              saturated, when ``sts_overflow`` is already set.
                                              At 64 the write sets ``sts_overflow``, so an
                                              aligned tile discards the frame being read
                                              (section 3.5).
Align in the cycle of a marker                The align uses the starts recorded before that
                                              cycle, and the marker is recorded after it
                                              (section 3.5).
Strobe event while a bank fills               The strobe unloads only a full bank; the filling
                                              bank is not affected.
Strobe event while a bank unloads             Counted in ``STROBES_MISSED``, no other effect.
Frame start while its bank is not empty       The frame is dropped whole (``FRAMES_DROPPED``).
``tx_ready`` and the output FIFO              Banks are read only into free, registered FIFO
                                              space, so ``tx_ready`` low for any time loses no
                                              word and repeats none.
Core reset during a core-domain APB access    The access ends with ``apb_pslverr``. A write may
                                              or may not have taken effect. A commit is
                                              idempotent and may be repeated.
APB reset during a core-domain access         The access is abandoned. The core completes it at
                                              most once, and never repeats it after the APB
                                              side leaves reset.
APB reset during a staging-word write         The write may or may not take effect.
Access in the first cycle after a reset       Served normally by a live domain. A core-domain
                                              access in the first APB cycles after a core reset
                                              ends with ``apb_pslverr`` until the core's reset
                                              has reached the APB side and been released.
Lane reset during a frame                     The tile leaves alignment and discards the frame,
                                              unless every read of it has been taken
                                              (section 4.2).
Core reset during an unload                   ``tx_valid`` falls once the synchronized reset
                                              arrives (section 4.10); the cut frame has no
                                              ``tx_last``.
============================================  =================================================

The core accepts a handshake request only after it has seen the request low
since its own reset ended, so a reset on either side can drop an access but
never repeat or tear one.
