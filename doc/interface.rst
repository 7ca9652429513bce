Interface of the HMU
====================

The HMU counts sampled memory accesses per 4 KB page, keeps the pages in eight
frequency queues and sends promotion and demotion descriptors to the migration
DMA. Records and register accesses arrive on the record stream, and
descriptors and register read responses leave on the descriptor stream. This
document gives what is seen at the ports and through the registers, and is
the reference for the testbench and the reference model.

Ports
-----

================  =====  ===========  ==============================================
port              dir    clock        function
================  =====  ===========  ==============================================
``clk_core``      in                  core clock, 1.25 ns
``clk_fabric``    in                  fabric clock, 1.0 ns, asynchronous to core
``rst_core_n``    in     async        core reset, active low
``rst_fabric_n``  in     async        fabric reset, active low
``rec_valid``     in     clk_fabric   record beat valid
``rec_ready``     out    clk_fabric   record beat accepted when both are high
``rec_data``      in     clk_fabric   128 bits, slot 0 in [63:0], slot 1 in [127:64]
``desc_valid``    out    clk_core     descriptor valid
``desc_ready``    in     clk_core     descriptor taken when both are high
``desc_data``     out    clk_core     64-bit descriptor
``scan_en``       in     both         scan shift enable, 0 in functional mode
``scan_in``       in     both         16 scan chain inputs
``scan_out``      out    both         16 scan chain outputs
================  =====  ===========  ==============================================

Both streams follow the usual valid/ready rules. A beat or descriptor
transfers on a rising edge at which valid and ready are both high. Once
``desc_valid`` is high, the HMU holds it and ``desc_data`` unchanged until
the transfer. The sender of records may raise and drop ``rec_valid`` at will.
``desc_ready`` may be low for any number of cycles.

Record slots
------------

Each beat carries two 64-bit slots, and slot 0 is processed before slot 1.
Slots of consecutive beats are processed in order. An empty slot is skipped.

=========  ==============  ======================================================
bits       field           meaning
=========  ==============  ======================================================
[63:62]    type            0 empty, 1 access, 2 register write, 3 register read
[61]       write           access slot: 1 for a write access, 0 for a read
[60]       tier            access slot: current tier of the page, 0 fast, 1 slow
[59:40]    reserved        ignored
[39:0]     page            access slot: page number (address bits 51:12)
=========  ==============  ======================================================

A register slot uses bits [39:32] as the register address and [31:0] as the
write data. Bits [61:40] of a register slot are ignored, and so is the data of
a read.

Descriptors
-----------

=========  ==========  ==========================================================
bits       field       meaning
=========  ==========  ==========================================================
[63:62]    kind        1 promotion, 2 demotion, 3 register read response
[61:48]    reserved    0
[47:40]    count       promotion and demotion: the page's count when it was chosen
[39:0]     page        promotion and demotion: the page number
=========  ==========  ==========================================================

A register read response carries the register address in [39:32] and the
read data in [31:0], with [61:40] zero. A promotion asks the DMA to move a
slow-tier page to the fast tier, and a demotion a fast-tier page to the slow
tier.

Registers
---------

Registers are 32 bits wide at word addresses. A read of an address not listed
returns 0, and a write to it or to a read-only field is ignored. The counters
wrap at 2^32 and are cleared by a write of any value and by a core reset.

=======  ==================  ====  ==========  ==================================================================
address  name                type  reset       contents
=======  ==================  ====  ==========  ==================================================================
0x00     CTRL                RW    0x00000002  bit 0 HOLD, bit 1 SELECT
0x04     LIFETIME            RW    0x00000008  [7:0] lifetime in epochs, 0 to 129, 0 turns expiry off
0x08     EPOCH               RO    0           [7:0] epoch number, [27:16] cycle within the epoch
0x0C     STATUS              RO                bit 0 READY, bit 1 IDLE, bit 2 SWEPT, bit 3 DROP
0x10     ACCESSES            RC    0           access records counted
0x14     WRITES              RC    0           access records with the write bit set
0x18     MISSES              RC    0           access records that missed and filled a way
0x1C     EVICTIONS           RC    0           fills that replaced a valid entry
0x20     RELINKS             RC    0           relink requests carried out, moves lowered to one queue included
0x24     DROPPED             RC    0           relink requests dropped for lack of room
0x28     PROMOTIONS          RC    0           promotion descriptors sent
0x2C     DEMOTIONS           RC    0           demotion descriptors sent
0x30     DEBUG_INDEX         RW    0           [10:0] entry index for the debug reads
0x34     DEBUG_ENTRY_LO      RO                bits [31:0] of the table entry at DEBUG_INDEX
0x38     DEBUG_ENTRY_HI      RO                bits [63:32] of the table entry at DEBUG_INDEX
0x3C     DEBUG_LINK          RO                link pointers of the entry at DEBUG_INDEX
0x40+4q  QUEUE0 to QUEUE7    RO                [11:0] head pointer, [27:16] tail pointer of queue q
=======  ==================  ====  ==========  ==================================================================

CTRL.HOLD stops the epoch: the cycle counter and the sweep pause, and
resume where they were when HOLD is cleared, and no walk starts. A walk
already running goes on to its end. Records are still counted and relinks
still run while HOLD is set. CTRL.SELECT enables the list
walks, and so the promotion and demotion descriptors.

STATUS.READY is 1 once the tables have been cleared after a core reset.
STATUS.IDLE is 1 when no record, sweep word or walk is in the table pipeline,
every write queue and the relink request FIFO are empty, and the relink
sequencer and the walks are at rest. STATUS.SWEPT is 1 once the sweep has
visited every table word in the current epoch.

STATUS.DROP is 1 once a relink request has been dropped for lack of room
since DROPPED was last cleared. It rises at the clock edge at which DROPPED
counts the drop, and a write of any value to DROPPED clears it. A core reset
clears it, and a fabric reset alone leaves it as it is. While HOLD is set
and STATUS.IDLE is 1, DROP is 1 exactly when DROPPED is not 0. The one
exception is a DROPPED that has wrapped at 2^32, which can read 0 with DROP
still 1. Bits [31:4] of STATUS read 0.

An entry index is {bank, set, way}: bank in [10:9], set in [8:1] and way in
[0]. The debug reads return the stored fields as they are in the macros, with
no lazy halving applied.

==========  =========  ===========================================================
bits        field      meaning
==========  =========  ===========================================================
[0]         valid      the entry holds a page
[1]         linked     the entry is in one of the queues
[2]         parked     the entry was chosen for migration and left its queue
[3]         parity     bit 0 of the epoch in which the count was last halved
[4]         tier       tier given by the page's last access record
[7:5]       queue      the queue that the entry is in, or is being moved to
[15:8]      count      8-bit saturating access count
[23:16]     expiry     epoch after which the entry counts as expired
[53:24]     tag        page number bits [39:10]
[63:54]     reserved   0
==========  =========  ===========================================================

DEBUG_LINK returns the previous pointer in [11:0] and the next pointer in
[23:12]. A pointer has a valid bit in [11] over the entry index in [10:0]; a
pointer with the valid bit clear is null. An entry in no queue has both
pointers null. A queue's head and tail are null when the queue is empty.

A debug read of DEBUG_ENTRY_LO, DEBUG_ENTRY_HI or DEBUG_LINK may be made at
any time, and so may a read of the queue registers. It returns the word as
stored in some cycle between the register slot's turn and its response, so
a set of reads gives one consistent picture of the lists only while
STATUS.IDLE is 1 and HOLD is set. While the lists do not change, for example
during a walk with no records and no relinks, every read is exact.

Page tracking
-------------

Pages map to table words by a hash. With ``t`` the page's bits [39:10] and
``f = t[9:0] ^ t[19:10] ^ t[29:20]``, the word is ``w = page[9:0] ^ f``, with
bank ``w[1:0]`` and set ``w[9:2]``. The tag is ``t``, and the page is rebuilt
from tag and word as ``{t, w ^ f}``.

Each word holds two ways. An access record whose page is in one of the ways
hits: the count rises by one and saturates at 255, and tier, expiry and the
parked bit are updated as below. Otherwise it misses and fills a way: the
first invalid way, else the way whose queue field is lower, else way 0. A fill
writes count 1 and takes the parity of the current epoch. Tier is always
taken from the record, and expiry becomes the current epoch plus LIFETIME
(modulo 256). A record always clears the parked bit. An unlink leaves the
queue field as it was.

The queue that a count calls for is ``floor(log2(count))``, and 0 for a count
of 0, so queue 7 holds counts 128 to 255.

Epochs
------

An epoch is 4,096 core cycles. The first starts when STATUS.READY rises, as
epoch 0. At each boundary every count is halved (rounding down), and every
queue k of 2 to 7 becomes queue k-1 while queue 1 joins the tail of queue 0
in order. Queue 7 is then empty. An entry whose expiry has passed, meaning
that the epoch number is 1 to 127 ahead of its expiry field (modulo 256), is
halved a second time at the boundary and moves down one queue more, unless
LIFETIME is 0. The halving is applied to an entry when it is first touched in
the new epoch, by a record or by the sweep. The sweep touches every entry once
in each epoch, so any read through the registers or the walks sees the result.

An entry's queue field follows its count, but can lag it. A change of queue
is made by a relink request, and a request that finds the relink FIFO full is
dropped, counted in DROPPED, and offered again at the entry's next record or
sweep visit. Each entry therefore sits in the queue that its queue field
names, but that field can differ from the queue that its count calls for.

Migration
---------

In the last 512 cycles of each epoch the HMU walks queue 7 from its head and
queue 0 from its tail, visiting at most ``2 x CANDIDATES`` entries in each,
which is 64. A visited entry is taken when it is valid, not parked, in the
walked queue by both its queue field and its count, and for queue 7 in the
slow tier, or for queue 0 in the fast tier, and its index is not already in
its list. A taken entry is parked and leaves its queue when the walk's mark
reaches it, and a descriptor is queued for it. The marks are sent once both
walks have ended, which can be after the boundary. The descriptors of one
epoch's walks are sent during the next epoch, at most 32 promotions and 32
demotions per epoch. The limit is ``CANDIDATES``, the number of entries in
each candidate list, which is 32 in this block. The parameter accepts 16 to
64.

A walk stops early at a null pointer, when its list is full, or when the entry
reached does not point back to the one before it. A list counts the entries
still waiting from earlier epochs as well as new ones, and never holds one
entry index twice. A descriptor stops counting against its list's room when it
enters the list's output register, one for each kind, and against the check
for repeats when it moves on into the egress, which holds one descriptor of
either kind besides the one at the port. Descriptors of one kind leave in the
order in which the walk took them. A parked entry stays in the table and keeps
counting; its next access record clears the parked bit and appends it to the
queue that its count calls for.

On the descriptor stream a register read response goes ahead of every
promotion and demotion except the one already held at the output, and
promotions and demotions alternate when both are waiting.

Where requests meet
-------------------

=========================================================================  =======================================================================
case                                                                       outcome
=========================================================================  =======================================================================
records to one entry in consecutive cycles                                 each sees the count that the one before wrote
records to the two ways of one word                                        both updates stand
record and sweep visit to one word                                         the halving is applied once, by whichever comes first
record and walk visit to one entry                                         the walk sees the count before or after the record
record to a page that a walk has taken, before the walk's mark reaches it  the mark still parks the entry and takes it out of its queue
relink dropped for lack of room                                            queue field unchanged, counted in DROPPED, sets STATUS.DROP
drop in the cycle of a write to DROPPED                                    DROPPED restarts at the drops of that cycle, and STATUS.DROP stays 1
drop in the cycle of a STATUS read                                         the read returns STATUS.DROP as it was before the drop
drop as a core reset begins                                                the reset wins, so DROPPED and STATUS.DROP read 0
drop during a fabric reset alone                                           counted and flagged as at any other time
walk and relink of a neighbouring entry                                    the walk stops or steps over, never repeats an entry
relink requested just before a boundary                                    carried out in the new numbering of the queues
register slot among records                                                takes effect after every earlier record and before every later one
register write to CTRL or LIFETIME                                         applies to the records after it
write clearing CTRL.SELECT during a walk or with descriptors waiting       the walk goes on to its end and every descriptor already chosen is sent
write to LIFETIME and the sweep                                            sweep visits near the write use the old or the new value
descriptor waiting at a boundary                                           kept, and still counts for the epoch that chose it
=========================================================================  =======================================================================

A register slot enters the register unit only once every earlier record has
left the table pipeline and been counted, so the drop of a record's relink
request never falls in the cycle of a register write. The requests that can
be dropped in the cycle of a write to DROPPED are those of sweep visits, such
as the moves of expired entries, and the unlinks of the pages that a walk
has taken. Register slots pass one per cycle, so a write to DROPPED and a
STATUS read never share a cycle. A STATUS read takes its data in the cycle
of its register slot, as for the other bits.

Resets
------

Both resets are asynchronous at the pin, active low, and are synchronized
inside the HMU. Each must be held low for at least 20 ns, while both clocks
run. At power-up both must be asserted together. At power-up the
descriptor port is undefined until the core reset reaches the egress
registers, so ``desc_ready`` must be held low while ``rst_core_n`` is low.
Likewise ``rec_ready`` is undefined at power-up until the fabric reset
reaches its flop, so ``rec_valid`` must be held low while ``rst_fabric_n``
is low.

A core reset clears the tables, the queues, the registers, the candidate
lists and the descriptor output, and empties the record FIFO. ``rec_ready``
falls before the core logic enters reset, so no beat is accepted once the
core is in reset. After the reset ends the HMU clears its eight memories in
256 cycles and then sets STATUS.READY. Beats may be accepted into the FIFO
during that time and are processed once READY is set.

The core side raises its hold request at the third core edge after
``rst_core_n`` falls (two synchronizer flops and the request flop), and
``rec_ready`` falls at the third fabric edge after that (two synchronizer
flops and the ``rec_ready`` flop). Counting clock edges, a beat can
therefore be accepted for at most three core and three fabric periods after
the pin falls (6.75 ns at a core period of 1.25 ns, 6.33 ns at 1.111 ns), or
one core and one fabric period more if both synchronizers take an extra
cycle to resolve. This
holds for a core reset that starts after ``rec_ready`` has risen from any
earlier reset. From the end of that window ``rec_ready`` stays low until the
core has left reset. After the pin rises, the core side ends its hold at the
fifth core edge (two synchronizer flops, the reset flop and two cycles in
which the read pointer settles), and ``rec_ready`` rises at the third fabric
edge after that, so it stays low for more than four core and two fabric
periods (7 ns at 1.25 ns, 6.44 ns at 1.111 ns).

A fabric reset alone drops ``rec_ready`` at the third fabric edge after
``rst_fabric_n`` falls, and leaves the tables, the queues and the registers
as they are. The core side sees the reset two core edges later, at most
three fabric and two core periods after the pin falls (5.5 ns at 1.25 ns,
5.22 ns at 1.111 ns), and pops no beat from then on. Until then it pops at
most one beat per core edge, and that time holds at most 5 core edges while
the core period is longer than the fabric period. Of the beats that wait in the FIFO when the pin falls, together with
those accepted before ``rec_ready`` falls, at most the 5 oldest are
therefore still processed, and all others are discarded. The figure becomes
7 if both synchronizers take an extra cycle to resolve. The beats processed
are always the oldest ones, so the records counted are those of a leading
run of the accepted beats. No beat is ever processed twice. ``rec_ready``
rises again only after the core side has seen the fabric reset end.

After a core reset the core side ends its hold at the fifth core edge
after ``rst_core_n`` rises. After a fabric reset alone the fabric side drops
its reset flag at the third fabric edge after ``rst_fabric_n`` rises, and
the core side ends its hold at the fourth core edge after that. After both
resets the hold ends at the later of the two edges. In every case
``rec_ready`` rises at the third fabric edge after the hold ends.
``rec_ready`` is low while either side is in reset and until both have left
reset and seen each other do so.

A fabric reset alone does not reset the core logic. The tables, the queues,
the registers, the candidate lists, a walk in progress and the descriptor
output carry on as without the reset, and descriptors keep leaving on the
descriptor stream while ``rec_ready`` is low. A register read whose slot
was processed before the reset returns its response.

In a core reset the descriptor stream runs as in functional mode up to and
including the fourth core edge after the fabric edge at which ``rec_ready``
falls, the edge at which the egress registers first see the reset. Up to
that edge a descriptor is transferred at every edge at which ``desc_valid`` and ``desc_ready`` are
both high, and ``desc_valid`` and ``desc_data`` hold while ``desc_ready`` is
low. After that edge ``desc_valid`` is low, even where ``desc_ready`` was
low, and the descriptor that waited is discarded together with the
candidate lists and any read response not yet sent. This is the only case
in which ``desc_valid`` falls without a transfer. ``desc_valid`` stays low
until READY is set. A core reset that finds the hold of an earlier reset,
or of a fabric reset under way, still acknowledged reaches the egress
registers at the fourth core edge after ``rst_core_n`` falls. One that
starts after such a hold has ended but before ``rec_ready`` has risen lets
``rec_ready`` rise and fall again, as described below, and reaches them at
the fourth core edge after that fall.

A core reset in the walk window, or while the candidate lists drain, ends
the walks and empties both lists, so no promotion or demotion chosen before
the reset is sent after it. The epoch counter starts from zero when READY
is set, and the first walk after the reset runs in the last 512 cycles of
that epoch, over the queues built by the records processed since the reset.

Resets need no gap between them, and each must be held for its minimum
length. A reset that starts before ``rec_ready`` has risen from an earlier
one does not keep ``rec_ready`` low throughout. It can rise once the
earlier reset's hold ends, and then stays high for at most 6 fabric cycles
before a core reset drops it, or 2 fabric cycles before a fabric reset
alone drops it, at either core period. A beat accepted then is treated like
one accepted just before the new reset. A core reset discards it, and after
a fabric reset alone it is one of the waiting beats of which at most the 5
oldest are processed. No beat is processed twice. A fabric reset that falls
within about 1.6 ns of the rise of a core reset can still find the core's
reset flag set, so the fabric side clears its write pointer and the core
side steps its read pointer round to it before it ends the hold. At some
pointer positions ``rec_ready`` then rises one fabric cycle later than
stated above. This was seen at 1.25 ns and not at 1.111 ns. Apart from
that, after the last reset the HMU behaves as after that reset alone.

Scan
----

``scan_en`` must be 0 in functional mode. While it is 1 the flops shift
along the scan chains, the clock gates are open, and every memory has
``ce_in`` held low, so that a shift neither reads nor writes the memories. A
write that waits in a write queue or in the relink sequencer when
``scan_en`` rises is lost. Nothing at the ports is defined from the rise of
``scan_en`` until the HMU has been reset, because the state of every flop is
unknown after a shift. Both resets must be asserted together, as at
power-up, before ``scan_en`` falls, and held for their minimum length;
records may be sent again once STATUS.READY is set. The core reset clears the
memories, so no table or list content survives a shift in functional use.

Timing at the ports
-------------------

The record inputs carry 400 ps of input delay and ``rec_ready`` 400 ps of
output delay against ``clk_fabric``. The descriptor outputs carry 560 ps of
output delay and ``desc_ready`` 560 ps of input delay against ``clk_core``.
