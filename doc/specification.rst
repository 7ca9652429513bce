Specification of the HMU
========================

The hotness and migration unit (HMU) of the CXL memory-expansion controller
counts sampled memory accesses per 4 KB page, keeps the pages in eight
frequency queues, ages the counts once per epoch and sends promotion and
demotion descriptors to the migration DMA. It is one flat block in ASAP7,
closed at 800 MHz at the SS corner (0.63 V, 100 C) with the end-of-life
derates of a part sold for ten years of continuous service, and from
release 2.0 also at 900 MHz on the same layout. The ports,
formats and registers are in the interface document, which this one does not
repeat.

Clocks and throughput
---------------------

The core clock runs at 800 MHz, an eighth of the DDR5-6400 data rate, or
at 900 MHz, an eighth of the DDR5-7200 data rate. Both speed grades come
from the same silicon and one layout, which is built against the 900 MHz
constraints and signed off at both periods (``hmu_900`` at 1.111 ns and
``hmu`` at 1.25 ns). No latency in cycles differs between them. The fabric
clock runs at 1.0 GHz, asynchronous to the core clock, at both grades. The HMU takes one record
slot per core cycle. A beat holds two slots, so the core side needs one beat
every two core cycles (400 M beats per second), well below the fabric rate,
and the FIFO backs up onto ``rec_ready`` when records arrive faster.

Sustained throughput is one update per core cycle while the pages spread
across the four banks, whatever the number of active pages. Each bank then
sees on average one read and one write every four cycles. Records that all
fall into one bank run at no less than 406 per 1,000 cycles, since each takes
a read and a write of the 4,096 port slots of its bank in an epoch, and the
sweep takes 512 of them, the walk reads and marks at most 8 x ``CANDIDATES``
(256) and the epoch change at most one. They run faster where the pages
repeat, because reads of words in flight are skipped and writes to one word
are merged. The testbench measures ``updates_per_kcycle`` over whole epochs of
its workload run, from a cold table, and the goal is at least 990.

Units
-----

==================  ===========================================================================
module              job
==================  ===========================================================================
``hmu``             top level, memories and wiring
``hmu_ingress``     record FIFO, reset handshake, beat unpacking, register slots
``hmu_async_fifo``  8-beat asynchronous FIFO with Gray pointers
``hmu_table``       hash, bank issue, read capture, tag compare, forwarding, update, write queues
``hmu_link``        relink request FIFO, relink sequencer, heads and tails, splice
``hmu_epoch``       epoch counter, sweep schedule, walk window
``hmu_select``      list walks, the two candidate lists, descriptor build
``hmu_egress``      descriptor stream arbitration and output register
``hmu_regs``        registers, counters and debug reads
``hmu_table_ram``   wrapper of one 256x128 table macro
``hmu_link_ram``    wrapper of one 256x64 link macro
``hmu_clock_gate``  wrapper of the kit's integrated clock gate
``hmu_sync``        two-flop synchronizer
``hmu_reset_sync``  reset synchronizer
==================  ===========================================================================

Memories
--------

Each table bank is one fakeram_256x128 and each link bank one
fakeram_256x64. A word holds one set: in the table, way 0 in bits [63:0] and
way 1 in [127:64], and in the link banks, way 0 in [31:0] and way 1 in
[63:32]. The field layouts are those of the debug registers.

The macros are single ported, have no write mask, and return an unknown word
on ``rd_out`` in any cycle after one without ``ce_in``. A read returns the
word as it was before a write in the same cycle. Read data must therefore be
captured in the cycle after the read, and a change to one field of a word is
a read-modify-write of the whole word. The kit's simulation model ORs each
write into the old word, so the project simulates the macros with its own
models (write replaces, read before write, unknown after a cycle without
``ce_in``), and names them as the macro models for sign-off too. Each wrapper
holds ``ce_in`` low while ``scan_en`` is high, so that shift never disturbs
the contents.

After a core reset the table and link units write zero to all 256 words of
every macro, one word per cycle, in 256 cycles. Zero is an invalid entry and
a null pointer. The queue heads and tails, 12-bit pointers in flops, reset
to null.

Table pipeline
--------------

A record leaves the crossing in C0, the cycle in which the FIFO read side
pops its beat into the output register. From C2 on there is one pipeline per
bank, and each takes at most one operation per cycle: a live record, a sweep
word, a walk read, a mark from the selector or a debug read.

=====  =========================================================================
stage  work
=====  =========================================================================
C1     slot select, type decode, hash
C2     bank arbitration, address to the macro, the only stall point
C3     macro read, data captured in a flop
C4     tag compare of both ways, forwarding, lazy halving, increment, log2,
       victim choice, write data, relink request
C5     write enters the bank's write queue, and is written in the first free
       port slot
=====  =========================================================================

Slot 0 of a beat is in C1 one cycle after C0 and slot 1 two cycles after it,
so with no bank conflict the count of slot 1 is written at the end of the
sixth cycle after C0, within the seven cycles allowed. A testbench-visible
assertion in the table unit checks that a record whose bank has no other
operation in flight is written no more than seven cycles after C0.

Writes wait in a write queue of eight entries per bank and drain in cycles
with no read to that bank. A write to a word that already waits in the
queue replaces that entry, unless the entry goes to the macro in the same
cycle, so the queue never holds one word twice. Nothing after C2 stalls,
because a read in flight cannot wait for the macro. C2 therefore issues an
operation that will write only when the bank's write queue has room for it
and for every writing operation already in C3 and C4.

An operation whose word is held by a writer in C3 or C4 or waits in the
queue skips the macro read, which leaves the port slot to a queue write.
The entry that was written to the macro in the previous cycle is searched as
the oldest copy for one more cycle, so a skipped read always finds its word.
The set compares for this search are made at C2, against the issued set, and
registered, so that C3 selects its copy from flops masked by the used bits
and the popped entry.

A write queue of four entries held the workload to about 930 updates per
1,000 cycles, because a bank that draws a third of the records fills it in
streaks. Eight entries, merging, read skipping and a sweep that waits while
writes are queued raise the figure above 998.

Every write carries the whole 128-bit word, both ways, so hazards are
tracked per word. At C4 an operation takes the newest copy of its word: the
write data of the operation one cycle ahead of it on that word, else the
write queue entry for the word, else the entry that has just left the queue
for the macro, else the captured read data. Two
updates to one entry, or to the two ways of one word, in consecutive cycles
therefore forward in C4 in one cycle. The loop from the C4 result through the
word compare, the saturating increment, the log2 and the write-data select
back into C4 is the block's critical path.

Bank priority at C2, highest first: the sweep when it is behind its
schedule, the live record, a debug read, a mark from the selector, a walk
read, the sweep ahead of its schedule. Only one live record enters C2 per
cycle, so the other banks serve the sweep and the selector in the same
cycle. A live record waits at C2 when its bank is taken or its write queue
lacks room, and so do the records behind it.

Update rules at C4
------------------

Lazy halving comes first. An operation that finds a valid way whose parity
differs from bit 0 of the current epoch number halves that way's count,
lowers its queue field by one (not below 0) and sets its parity. If LIFETIME
is not zero and the way's expiry has passed, the count is halved once more,
without a change to the queue field. Records and sweep words apply this to
both ways and write them back; walk reads apply it to the returned way only
and write nothing.

An access record then hits or misses as the interface document says. The
victim on a miss is chosen from the forwarded word, after halving.

After the update the unit compares the queue that the count calls for with
the queue field and offers at most one relink request per way:

=======================================  ========================================
state of a valid way                     request
=======================================  ========================================
parked and linked                        unlink from the queue field
parked and not linked                    none
not parked, not linked                   append to the count's queue
not parked, linked, queue field differs  move from the field to the count's queue
not parked, linked, queue field equal    none
=======================================  ========================================

A fill into an invalid way appends to queue 0. A victim already in queue 0
keeps its place, so its fill needs no request. A victim in a higher queue
asks for a move to queue 0.

The relink FIFO takes at most two requests per cycle, and C4 sees its free
room at the start of the cycle. The room is claimed in the order record,
mark, sweep way 0, sweep way 1, by each operation that stands in C4, whether
or not the operations ahead of it make a request. The claims thus follow
from registers alone, which keeps one bank's C4 result out of another bank's
write data. The requests taken are held in a register of their bank at the
end of C4 (two slots, the second only for a sweep word's way 1) and packed
into the FIFO's two write slots in the next cycle, as the FIFO's own staging
register did up to release 1.4. A register of the number taken feeds the
FIFO's room, so the room starts from registers beside the FIFO. On acceptance the way's queue field becomes the
target and its linked bit is set (or cleared for an unlink). A request that
does not fit is dropped, the way's queue and linked fields are left as they
were, and DROPPED counts it. The table pipeline never waits for the link
unit, so under heavy relink demand the lists lag the counts.

A mark from the selector carries the entry index and tag. If the way still
holds that tag it is parked, and an unlink is requested as above. A mark
that finds another page in the way changes nothing.

Each request carries bit 0 of the epoch number of its C4 cycle.

The table unit takes the epoch number two cycles late, so that the halving
of a read word can be done in C3 and kept out of the C4 loop. A record or
sweep word that reaches C4 in the first two cycles of an epoch therefore
still counts in the old epoch, and its relink request carries the old
parity, which the sequencer lowers as for any stale request. A bank with a
writing operation in C3 issues nothing for one cycle as the epoch changes,
so that no word is halved twice. That cycle is the one in which the epoch
unit's registered boundary strobe is high, which equals a change of the
epoch number against its copy of one cycle before. Walk and debug responses leave one cycle
after C4, from a register.

Relink unit
-----------

A relink moves entry E from queue a to the tail of queue b, appends an
unlinked E to the tail of queue b, or unlinks E from queue a. It reads E's
link word to find its previous entry P and next entry N, unlinks E, and
links E behind the tail T of queue b. That is up to four words in up to four
banks. All changes to one word, such as E and T in the two ways of one set,
are merged into one write. A move with a equal to b does nothing.

The sequencer runs one relink at a time, so no two relinks ever overlap and
the heads and tails it reads are always committed. It first reads E's word
and T's word (the latter only when T is valid and in another word), then the
words of P and N, and then writes every changed word, one read or write per
bank per cycle. A request whose parity differs from the current epoch's has
both queue numbers lowered by one (not below 0) before it starts. The
measured rate is one relink every five to seven cycles, most of it port
slots, so the 16-entry FIFO absorbs a burst of records whose pages change
queue, and sustained demand above that rate is dropped at C4.

At each epoch boundary the sequencer renames queue k to queue k-1 for k of 2
to 7 and splices queue 1 onto the tail of queue 0: a read-modify-write of the
old tail of queue 0 and the old head of queue 1, merged when they share a
word. It stops starting relinks 32 cycles before the boundary, so that none is
in flight, and starts again once the splice is written. When HOLD stops the
counter within those 32 cycles, relinks start again after 32 cycles, and the
splice waits for the relink in flight.

Link bank priority: the sequencer, then walk reads, then debug reads.

Epoch engine and sweep
----------------------

The epoch counter counts 4,096 core cycles from STATUS.READY and stops while
CTRL.HOLD is set. The sweep visits all 1,024 table words in each epoch, word
``s`` being bank ``s[1:0]`` and set ``s[9:2]``, so that consecutive sweep
words fall in different banks. It issues in a free slot of its bank while that bank's write queue is
empty, and takes priority over live reads when it falls behind the schedule
``s >= cycle / 4 + cycle / 256``, which ends 63 cycles before the boundary
and asks for nothing at the start of an epoch. The sweep needs 256 port slots per bank for reads and 256 for writes
out of 4,096. With the live records at one per cycle the busiest bank has
about 2,048 slots left, so the schedule is met with room to spare.

The last 512 cycles of the epoch are the walk window. The sweep finishes
before the boundary, so that every entry has had its halving before the
parity bit comes round again; the table unit asserts this.

Migration selector
------------------

At the start of the walk window the selector walks queue 7 from its head along
next pointers and queue 0 from its tail along prev pointers. Each step reads
the entry's link word through the link unit and its table way through the
table pipeline, as a walk read. An entry is taken when it is valid, not
parked, its queue field after halving names the walked queue, its count's
queue equals the walked queue, its tier is slow (queue 7) or fast (queue 0),
and its list, the output register included, does not already hold its index.
The count check keeps an entry whose move was dropped from passing as hot or
cold. A walk steps over an entry that fails these tests, and stops when a back
link fails (stepping from B to C, C must point back to B), at a null pointer,
after ``2 x CANDIDATES`` steps, when its list is full, or at the end of the
window.

The selector sends its table reads and marks through a request register, so
that the bank arbitration sees only flops. The register takes a new request
only when it is empty, and a walk read that still waits when the window closes
is dropped in the boundary cycle. A walk step therefore takes one cycle more
than in release 1.4, and in the bench a full walk of 64 steps took 448 to 475
of the 512 cycles of the window, so heavy bank traffic can end a walk at the
window's end before it has taken all its steps. Each list registers the
compare of every entry with the walk's index a cycle ahead, which is exact
because a walk evaluates only after a step cycle in which neither its index
nor its list's entries change.

A taken entry joins its candidate list. Once both walks have ended, which can
be after the boundary, the selector sends a mark for each entry taken in this
window through the table pipeline. Marks wait until then so that a walk never
meets the unlinks of its own choices, which would fail its back-link check.
The entries taken in one epoch become visible to the egress at the boundary,
so each epoch sends at most ``CANDIDATES`` descriptors of each kind.

``CANDIDATES`` may lie between 16 and 64. Releases 1.0 to 1.2 set 16 from the
block's planned size of about 50,000 placed cells, and release 1.2 placed
41,807. Release 1.3 sets 32, the figure of the requirements, which lets 32
promotions and 32 demotions leave every 5.1 us. This is a change of the RTL
after freeze, made because the layout showed the room for it. Synthesis of the
same RTL at both settings (``make synth``, 6 threads) gives:

==========  ===========  =========  ======================  ============
CANDIDATES  cells        registers  area with macros, um2   placed cells
==========  ===========  =========  ======================  ============
16          33,501       10,045     13,871.0                41,807
32          38,088       11,659     14,675.5                47,603
==========  ===========  =========  ======================  ============

The placed figures are those of the release layouts, 1.2 at 16 on the
outline of RTL freeze and 1.3 at 32 on its own outline, spare cells apart.
The layouts turned the synthesized cells into placed cells by class:

=====================================  ===========  ===========  ===========================
class                                  1.2 (16)     1.3 (32)     cause
=====================================  ===========  ===========  ===========================
synthesized logic                      23,285       26,226       the RTL, as synthesized and
                                                                 resized
flops                                  10,045       11,659       the RTL's registers, as
                                                                 scan flops
clock gates                            305          411          the RTL's gates and the
                                                                 inferred ones, copied by
                                                                 side of the macro columns
                                                                 and by place
repair of slew, load and fanout        5,031        5,709        weak drivers on long wires,
                                                                 and nets of many loads,
                                                                 under the 80 ps limit
fanout trees                           21           49           planned trees of the nets
                                                                 of 128 loads or more
timing repair                          0            0            setup repair
hold buffers                           1,167        1,329        macro input hold time (709
                                                                 and 639 cells), scan paths,
                                                                 port budgets
scan enable tree                       518          581          one leaf for every 30
                                                                 enable pins
clock tree                             1,334        1,540        trunk, taps, leaf trees and
                                                                 buffers behind gates
port buffers                           101          99           inputs that met logic, and
                                                                 outputs that shared their
                                                                 driver
placed cells                           41,807       47,603       
=====================================  ===========  ===========  ===========================

Taps, row end caps, fill, the macros and the spare cells are not counted.
The classes are counted from the final database by ``make cell_classes``.

Ingress and resets
------------------

The FIFO holds 8 beats. The write pointer crosses to the core and the read
pointer to the fabric side in Gray code, each through a two-flop synchronizer.
The round trip from a write to the full flag clearing is at most about six
fabric cycles, and the core side drains one beat every two core cycles, so
8 beats cover the crossing and let the core side see a full FIFO at its own
rate.

Each reset pin passes through a two-flop synchronizer in its own domain, and
every control register resets synchronously. Synchronizer flops, the FIFO
entries and the beat register have no reset, because nothing reads them
before a pointer says that they hold a beat. The FIFO pointers are cleared only while both sides are in reset, so a
pointer never jumps while the other side reads it. A reset of one side
instead empties the FIFO by moving the core's read pointer up to the
synchronized write pointer.

Core reset. The synchronized core reset request is passed to the fabric side,
which drops ``rec_ready`` and returns an acknowledgement. Only when the
acknowledgement arrives does the core logic enter reset. While in reset the
read side moves its pointer to the write pointer on every cycle, so every
beat accepted before ``rec_ready`` fell is discarded. When the pin rises the
core leaves reset, clears the memories in 256 cycles and sets READY, and
``rec_ready`` rises once the fabric side sees the core out of reset.

Fabric reset. The fabric side drops ``rec_ready`` at once and keeps its
write pointer. The core side sees the synchronized fabric reset, stops
popping, and follows the write pointer with its read pointer. When the
fabric leaves reset it keeps ``rec_ready`` low until the core side has seen
the reset end and stopped following, which it acknowledges back. A beat can
thus never be replayed, because the write pointer only moves forward, and a
beat accepted after the reset is never discarded.

The core side empties the FIFO by stepping its read pointer up to the
captured write pointer one entry per cycle, not in one jump, so that the
read pointer the fabric samples stays a true Gray sequence. That takes at
most 8 core cycles.

The core's request to the fabric is a four-phase handshake: a new request
rises only after the acknowledgement of the previous one has been seen to
fall, so a stale acknowledgement can never start a core reset.

Minimum reset length. Counting clock edges, a core reset reaches the core
logic after 6 core and 3 fabric edges, 6 x 1.25 + 3 x 1.0 = 10.5 ns (9.7 ns at
a core period of 1.111 ns), or about 14 ns if every synchronizer takes an
extra cycle to resolve, and the egress registers one core edge later. At
power-up the handshake flops can start in any state. The fabric reset then
raises the core's hold request whatever the acknowledgement holds, and the
core reset reaches the egress registers after at most 6 fabric and 7 core
edges, 14.75 ns (13.8 ns at 1.111 ns), or 19.25 ns (18.0 ns) if every
synchronizer on that path takes an extra cycle. A fabric reset drops
``rec_ready`` after 3 fabric edges and stops the core popping 2 core edges
later, 5.5 ns. Each reset must therefore be held for 20 ns, which leaves at
least 4.75 ns of margin for a reset alone and 0.75 ns at power-up. After the
pin rises the core logic leaves reset within 3 core edges, and ``rec_ready``
rises about 6 core and 6 fabric edges after the later of the two pins.

Register unit
-------------

The register unit takes the register slots, holds the control registers and
the eight counters, and returns read data through one response register.
Each counter has a clock gate of its own, which opens for an event, for the
counter's clearing write and for the core reset. An event in the cycle of the
clearing write is counted from 0, so no event is lost to a clear.

STATUS.DROP is a single flop on the ungated core clock with a synchronous
core reset. A nonzero drop count from the table unit sets it, and the decode
that clears DROPPED clears it. Where both come in one cycle the set wins, so
the flag keeps a drop just as the counter does. The flag lets software see a
drop in the register that it already polls for READY and IDLE, without
reading and clearing a counter. Release 1.4 adds the bit as a metal-only
change on the layout of release 1.3.

Clock gates
-----------

Clock gates are kit ICG cells behind ``hmu_clock_gate``, with the test input
on ``scan_en``. They sit on the FIFO entries, the write queues, the
candidate lists and the register file.

Floorplan and clocking
----------------------

The core is 1.25 wide to 1 high at 52% starting utilization, macros
included. The eight macros take 4 x 1,404.5 + 4 x 702.2 = 8,427 um2.
Synthesis at ``CANDIDATES`` 32 gives 14,675.5 um2 of cells and macros
(``make synth``, 38,088 cells), so the core is 14,675.5 / 0.52 = 28,222
um2, or 187.82 x 150.26 um at 1.25:1. The width is rounded to the site grid
(187.812 um, 3,478 sites) and the height, the width over 1.25, to the row
grid (150.12 um, 556 rows). With the 2.16 um margin the die is 192.132 x
154.44 um, 29,673 um2. This outline of release 1.3 stands as numbers in the
floorplan settings and is frozen for the releases built on it, so a later
synthesis changes the utilization, not the die. Releases 1.0 to 1.2 had
the outline of RTL freeze, 189.594 x 152.28 um, from the synthesis at
``CANDIDATES`` 16 (5,849 um2 of cells). The floorplan check reports the
starting utilization against 52% from the cells' layout areas, which
exceed the synthesis's figures by 2.7% (52.7% for release 1.3), and holds
the die to the frozen outline, within a bound of 30,000 um2.

Every signal pin keeps the edge, the order and the distance from the
southwest corner along its edge that it had in release 1.2, so the north
pins move up by 2.16 um with the edge and no other pin moves. The places
stand in a pin table in the floorplan settings, generated from the
abstract of release 1.2, and the floorplan check holds each pin to it. The
supply straps keep their offsets from the core's corner and their pitches,
so the larger core only adds straps at its east and north ends.
The macros stand in four columns of a
table macro (south) under its link macro, R0 or MY only, so their M4 pins
keep the horizontal direction. Columns 1 and 2 stand back to back.

=======================  ===============================================  =========
column, from west        contents                                         pins face
=======================  ===============================================  =========
west strip, about 20 um  record pins, FIFO, unpack and hash
column 0                 table 0 with link 0 above                        east (MY)
region A, about 50 um    banks 0 and 1 update logic, relink sequencer
column 1                 table 1 with link 1                              west (R0)
column 2                 table 2 with link 2                              east (MY)
region B, about 50 um    banks 2 and 3 update logic, selector
column 3, east edge      table 3 with link 3                              west (R0)
=======================  ===============================================  =========

A column is 126 um of macros. Columns 1 and 2 stand 2.16 um apart, because
abutted macros broke the M4 spacing rule at their facing edges. The band
above the columns carries the egress and the descriptor pins on the north
edge. Scan pins sit on the south edge,
and the clock and reset pins at the southwest corner. Channels between a
macro's pin edge and the next macro are at least 10 um. Signals use M1 to
M7, and M8 and M9 carry the power mesh, with M5 straps over the macros to
reach their M4 supply pins.

The core clock enters at the southwest corner. The farthest sinks are about
340 um of wire away. Insertion is budgeted as at most 150 ps of trunk on M6
and M7 and at most four levels of about 45 ps below it, against the 350 ps
limit, with 80 ps of skew at most. The trunk is every clock net above the
leaf nets, branches inside the regions included; its buffers are placed by
script and its nets routed on M6 and M7 only, under a rule of double width
and spacing. Clock buffers and gates are LVT.

The root buffer stands at the clock pin and drives, through one repeater,
a hub placed where the longest of its nets is shortest. The repeater stands
on the path to the hub where it comes nearest the taps' mean height, no
more than 110 um from the root, so that the hub net, which carries every
branch, stays short. Regions a and b are each cut at the middle of the
columns' height, and the band above the columns at the column pair, which
makes seven taps. Every tap has its own branch buffer where the hub net
passes nearest to it, and a branch longer than 110 um gets evenly spaced
repeaters. A clock gate's registers are split by the side of each macro
column that they stand on, and then by place into groups of at most 48,
each with a copy of the gate, so that no gate drives a tree across a
column. Gates whose groups would still arrive late get their own early
tap. The tree builder makes only the leaf nets below the taps, gated
groups first, so that the free branches balance against them, and the
root buffer that it adds below each tap is merged into the tap. Each tap
is then levelled by delay buffers to the latest. The macros' clock pins
are taken off the tree before it is built. Each then hangs on its region's
tap net through a buffer of its own, halfway to its pin and outside the
balanced trees, with delay buffers ahead of it until it is clocked 34 ps
ahead of the registers' mean arrival at the slow corner. The macros'
inputs have a hold time of 50 ps in their typical view, on top of the
derates of two separate branches, and the lead takes part of it off the
data paths: clocked with their registers, the macros took 2,707 hold
buffers on their inputs in release 1.0, and 1,248 with the lead. The
address paths pay the same lead in setup. The figures of the routed tree
stand in the README.
The fabric clock enters on the west edge beside the record pins and serves
only the FIFO write side, through one tap and a plain tree.

Spare cells
-----------

The block carries groups of spare cells, so that a late functional change
can be made in the metal layers alone on the routed database of a release.
The spares are placed after global placement and kept through every later
stage. Their instance names begin with ``spare_``, followed by the group
number and the kind of cell, such as ``spare_17_nand2_1``. Each group is
numbered from the south row to the north and from west to east within a row.

Contents of a group
~~~~~~~~~~~~~~~~~~~

Every group holds the gates below, enough to build any function of two
inputs, a 2:1 multiplexer (AO22 with an inverter) and an XOR without a new
cell. All are RVT and of drive 1 or more, since the platform bars the
fractional sizes.

===================  ======  =================================================
cell                 count   use
===================  ======  =================================================
TIELOx1_ASAP7_75t_R  1       holds every input of the group low
INVx1_ASAP7_75t_R    2       inversion, select of a multiplexer
NAND2x1_ASAP7_75t_R  2       any two-input function, with the NOR2 gates
NOR2x1_ASAP7_75t_R   2       any two-input function, with the NAND2 gates
AOI21x1_ASAP7_75t_R  1       and-or-invert of three inputs
OAI21x1_ASAP7_75t_R  1       or-and-invert of three inputs
XOR2x1_ASAP7_75t_R   1       parity, comparison
AO22x1_ASAP7_75t_R   1       2:1 multiplexer with one inverter
BUFx4_ASAP7_75t_R    1       drive of a longer new wire
SDFHx1_ASAP7_75t_R   0 or 2  a new register, with scan (see below)
===================  ======  =================================================

Every input of a group, the data inputs of its flops included, is tied low
through the group's tie cell (net ``spare_NN_low``). The gate outputs are
left open. The gates and the tie cells are dont_touch and placed fixed, so
no repair, buffer removal, sizing or threshold swap moves or changes them.

The two flops of a group are the scan flop that the scan swap uses. They
are not dont_touch, since the tree builder has to connect their clock pins.
Each is clocked as an ordinary sink of the clock tree, takes ``scan_en`` on
its scan enable through the scan enable tree, and is stitched into a chain
of its own clock domain, so that a flop taken into use keeps scan. A group
takes flops only where at least six free registers of one clock stand within
6 um of a register within 12 um of the group. The flops then stand beside
that register, in the leaf cluster of its tap, so that none becomes the
latest sink of its clock. Groups in areas without such registers carry
gates only. The fabric clock is tried first, so the group beside the
ingress takes ``clk_fabric``.

Placement
~~~~~~~~~

The groups stand on a staggered grid over the standard-cell area. Rows of
groups lie 20 um apart, groups in a row 40 um apart, and every other row is
shifted by half of that, so that any point lies within 20 um (x plus y) of
a grid point. A grid point over a macro, its halo or the core edge moves to
the nearest stretch of row with room for a group, and points that no site
needs are dropped. The grid and its phase come from the database, so a
change of the outline moves the groups with it. The spare cell check
measures every site of every row outside the macros and their halos against
the middle of the nearest group's gates and holds the farthest within
25 um.

On the layout of release 1.3 the grid gives 43 groups of 554 cells, 1.1%
of the placed cells. 19 groups carry flops, 36 on ``clk_core`` and 2 on
``clk_fabric``, and the farthest row site lies 22.84 um from a group. The
table is the spares stage's report (``reports/spares.txt``) of that layout
and gives the middle of each group's gates.

========  ======  ======  =====  ==========
group     x, um   y, um   cells  flop clock
========  ======  ======  =====  ==========
spare_00  43.96   2.43    12     none
spare_01  81.92   2.43    12     none
spare_02  129.98  2.43    12     none
spare_03  15.17   12.15   12     none
spare_04  61.94   12.15   12     none
spare_05  141.97  12.15   12     none
spare_06  167.94  12.15   12     none
spare_07  5.18    32.13   12     none
spare_08  43.96   32.13   12     none
spare_09  81.92   32.13   14     clk_core
spare_10  129.98  32.13   12     none
spare_11  161.95  32.13   12     none
spare_12  15.17   52.11   14     clk_fabric
spare_13  61.94   52.11   14     clk_core
spare_14  83.92   52.11   14     clk_core
spare_15  141.97  52.11   14     clk_core
spare_16  167.94  52.11   12     none
spare_17  5.18    72.09   14     clk_core
spare_18  43.96   72.09   14     clk_core
spare_19  81.92   72.09   14     clk_core
spare_20  129.98  72.09   14     clk_core
spare_21  161.95  72.09   14     clk_core
spare_22  15.17   92.07   14     clk_core
spare_23  61.94   92.07   14     clk_core
spare_24  83.92   92.07   14     clk_core
spare_25  141.97  92.07   14     clk_core
spare_26  167.94  92.07   12     none
spare_27  5.18    112.05  12     none
spare_28  43.96   112.05  14     clk_core
spare_29  81.92   112.05  14     clk_core
spare_30  129.98  112.05  12     none
spare_31  161.95  112.05  12     none
spare_32  21.17   132.03  12     none
spare_33  61.18   132.03  14     clk_core
spare_34  101.14  132.30  12     none
spare_35  141.16  132.03  12     none
spare_36  181.17  132.03  12     none
spare_37  5.18    152.01  12     none
spare_38  41.15   152.01  12     none
spare_39  81.16   152.01  14     clk_core
spare_40  121.18  152.01  12     none
spare_41  161.14  152.01  14     clk_core
spare_42  185.17  152.01  12     none
========  ======  ======  =====  ==========

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on a release's routed database may rewire any spare gate. Its
inputs leave the tie net and join the new signals, its output gets a new
wire, and inputs that the change does not need stay on the tie net. The
AO22 with one inverter of its group makes a 2:1 multiplexer, and the
NAND2 and NOR2 gates with the inverters make any function of two inputs.
The BUFx4 drives a new wire that is too long for the gate behind it.

A spare flop may take a new register. Its data input leaves the tie net for
the new logic, and its output QN, which is inverted, gains the new loads,
with a spare inverter where the polarity matters. The clock, the scan
enable and the scan input stay as they are, and QN keeps driving the next
scan input, so the chains keep their length and order. Only groups listed
with a flop clock have flops, and a flop serves only logic of its own
clock.

The change moves, adds, removes and resizes no cell, and leaves the fill,
taps and the power grid as they are. Unused spares stay tied. The spare
cell check runs again on the changed layout. It then reports the rewired
cells under ties and outputs, which is expected for the cells that the
change uses and for no other.

Timing budgets
--------------

Cell delays carry 5% OCV plus 6% end-of-life, 1.11 late and 0.89 early. Nets
carry 1.05 and 0.95, and the macros, which have a typical view only, 1.16 and
0.84. Setup uncertainty is 38 ps on the core clock and 30 ps on the fabric
clock, and hold uncertainty 10 ps. The core period less uncertainty leaves
1,073 ps at 900 MHz and 1,212 ps at 800 MHz. The layout is built against the
900 MHz figures.

==================================  ======================================  ======================================
path                                900 MHz                                 800 MHz
==================================  ======================================  ======================================
forwarding loop at SS, derated      580 to 730 ps of 1,073                  580 to 730 ps of 1,212
macro read to C3 flop               218 x 1.16 = 253 ps of macro delay,     the same
                                    about 340 ps
descriptor output                   1,111 - 560 - 38 = 513 ps from the      1,250 - 560 - 38 = 652 ps
                                    registers' mean clock arrival
record input                        1,000 - 400 - 30 = 570 ps to the FIFO   the same
                                    register
==================================  ======================================  ======================================

Crossings and reset inputs are bounded by ``set_max_delay
-ignore_clock_latency`` at 1.0 ns, the fabric period, with
``set_false_path -hold``.

Power
-----

Static IR drop stays within 2% of the supply per rail, measured from the
block's M9 pins, with each macro taken at 3 mW when enabled. SLVT cells are
at most 35% of the cells.

Verification
------------

The testbench checks the block at its ports against the reference model,
and the sign-off command's rules keep it there, with no probe inside the
design. The RTL's own assertions hold in functional mode only. A shift
leaves every flop unknown, and the interface requires both resets before
``scan_en`` falls, so each assertion is off while its domain's reset is
active and from the rise of ``scan_en`` until that reset has been applied.
Two checks of the reset handshake in the ingress unit stay on during the
reset, because the reset is what they check: the record FIFO's write
pointer is cleared only while the core side is in reset, and the copies of
the core reset equal the core reset. The check in each macro wrapper that
``ce_in`` is low whenever ``scan_en`` is 1 is on in every mode. No port can
show it, since the interface defines nothing from the rise of ``scan_en``
until both resets, and the core reset clears the memories.

The sign-off command builds the bench without the assertions, so the
project's assertion check runs all twelve runs of the bench in the
four-state simulator with them, at 1.111 and at 1.25 ns, and fails on any
assertion or error message. The testbench holds ``scan_en`` high with writes
queued in a write queue and relinks in progress, asserts both resets before
``scan_en`` falls, and then checks the recovery against the model, so a
wrapper that enables its macro under ``scan_en`` fails that run.

The testbench times the rise of ``rec_ready`` after a reset of the minimum
length to the clock edge. The core side ends its hold at the fifth core edge
after ``rst_core_n`` rises, or at the fourth core edge after the fabric side
has dropped its reset flag, three fabric edges after ``rst_fabric_n`` rises,
whichever is later. ``rec_ready`` rises at the third fabric edge after that.
A FIFO pointer that is cleared where it should be kept, or kept where it
should be cleared, leaves the read pointer to step round first and delays
the rise by one or more cycles, even though no beat is lost. The bench
applies both resets with the pointers at eight places, and the fabric reset
alone with one beat between resets.

The testbench runs at any core period from 1.111 to 1.25 ns, which
``+period_ns`` sets. Each window at the record port that it checks in
nanoseconds is counted in clock edges and worked out from the core period as
simulated, since the simulator rounds the half period to whole picoseconds.
A fabric reset before the first pop after a core reset is timed from the
nearest core edge at least 5.8 ns ahead of the pop, so the steps of 0.1 to
5.6 ns stay the same at every period. The core resets of that subtest last
the fewest whole core periods that reach 20 ns (16 at 1.25 ns, and 18 at
1.111 ns, which the simulator runs as 1.112 ns), and their rise is placed in
each quarter of the fabric period in turn. A delay worked out at run time
that would lie in the past ends the run with BENCH FAIL and its reason.

The ``resets`` run ends by releasing each reset, alone and together, once
in every phase that the two clocks can take at the period under test. A
phase is the distance from the first edge of one clock after the pin
changes to the next edge of the other, so there are 125 for the core reset,
139 for the fabric reset and 264 for both at 1.111 ns (run as 1.112 ns),
and 4, 5 and 9 at 1.25 ns. Each reset is exactly 20 ns long and released in
the middle of the gap between two edges, with the record FIFO one beat past
a multiple of 16 since the last fabric reset. After each release the bench
checks the edges at which ``rec_ready`` falls and rises, that a beat offered
while it is low is taken at the first edge after it rises, that a read
response held at the descriptor port is dropped by a core reset and kept
through a fabric reset alone, the registers against the model, and that
STATUS.IDLE reads 1 at rest with HOLD and SELECT set.

The ``resets`` run also holds the interface's rules on the descriptor port
and between resets. Across every core reset of the run, the descriptor
port is logged and judged against the edge at which the reset reaches the
egress registers: up to that edge a descriptor held with ``desc_ready`` low
must stay, and after it ``desc_valid`` must be low until READY. Fabric
resets alone are applied at rest, in the walk window and while the lists
drain with ``desc_ready`` toggling, and the walks and descriptors must be
those of the same epoch without the resets. A register read taken by the
core side before a fabric reset must still be answered. Core resets are
applied while the lists drain, in the walk window of the first epoch after
READY, and halfway through the descriptors of the next walk. What left
before each must be the start of what the model chose, and no page of
before the reset may be sent after it. Two resets of the minimum length
follow each other in each order of the two pins, the second falling a
step of gaps after the first has risen, from 0 ns until past the rise of
``rec_ready`` and, after a core reset, past READY, with beats offered
throughout. The run then checks that no beat is processed twice, the
registers against the model, and the rise of ``rec_ready`` at its stated
edge. It prints how long ``rec_ready`` was high between two such resets.

One mutant of the sign-off mutant check changes nothing at the ports in a
simulation without metastability, and a second changes nothing at 1.111 ns
with resets of the minimum length. Both are kept as survivors:

- The relink FIFO's empty flag without its staged pushes (``staged_push ==
  '0`` taken as true in ``hmu_relink_fifo``). The flag feeds only
  STATUS.IDLE, through the link unit's idle term. A push is staged in the
  cycle after the C4 of the record, sweep word or mark that made the
  request, and each of these operations writes its word. In that cycle the
  write therefore stands in its bank's write queue, either as a new entry or
  merged into one that is not leaving, so the table unit is not idle
  either, and STATUS.IDLE reads the same in every cycle.
- The core reset flag's synchronizer into the fabric domain with its
  second stage stuck at 1 (``u_ingress.u_core_reset_flag_sync``). A fabric
  reset alone then clears the write pointer of the record FIFO, and the
  core side steps its read pointer round to it, at most 15 core cycles,
  before it ends its hold. The step begins some 7 ns after ``rst_fabric_n``
  falls, so at 1.111 ns it ends within a reset of 20 ns, before the hold
  could end, and ``rec_ready`` rises at its usual edge. At 1.25 ns the step
  outlasts the reset in some phases and the ``resets`` run catches it. In
  the bench the fault first shows at 1.111 ns with a reset of 18.5 ns,
  shorter than the minimum. The planted fault of the same kind
  (``fault_core_reset_seen``) is listed for the 800 MHz configuration only.
