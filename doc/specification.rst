Neighbour-context scoreboard: specification
===========================================

The scoreboard ``ncs`` holds the neighbour state that mode decision reads while it searches the
split tree of one 64x64 CTU. Mode decision tries quad, binary and ternary splits depth first, and
every candidate writes its neighbour state into a version of its own. A query names a position and
a version (a *handle*) and gets back the two 128-bit words of that 4x4 unit as the version sees
them: the mode word and the border word. When a candidate wins, a commit makes its state part of
its parent's version in one cycle. When it loses, an abort drops it. The chip has two encoder pipes
with one scoreboard each, and together they serve four 1080p60 cameras.

The block is one flat level on ASAP7 at 800 MHz (``clk``), with a register port on its own 100 MHz
clock (``reg_clk``), twelve SRAM macros and at most 120,000 placed instances (see Size). What the
ports and registers do is specified in the interface specification. This document describes how the
block does it, and derives the main sizes. The figures that rest on the SRAMs' typical-only timing
views are estimates.

Sizes and budgets
-----------------

Cycle budget per CTU
~~~~~~~~~~~~~~~~~~~~

A 1080p frame is 30 x 17 = 510 CTUs of 64x64. Four cameras at 60 frames per second give 122,400 CTUs
per second, split over two pipes, so each scoreboard closes 61,200 CTUs per second. At 800 MHz that
leaves 800e6 / 61,200 = 13,071.9 cycles, so a CTU may take at most 13,071. Mode decision issues
about 13,000 queries per CTU at one per cycle, so 71 cycles remain for pipeline latency, the advance
and any stall. The interface specification (Advance) gives the advance's length, and queries stop
only during the advance. Writes, commands and background walks leave the query and write ports
running. The testbench's workload run measures the figure (``FIGURE ctu_cycles``) and the goal is
13,071. With the RTL of commit 821f5ae, ``scripts/run_bench.sh`` gives 13,047 cycles for the
workload run's CTU. With that of commit 8356dc9 the runs measured advances of 42 to 53 cycles.

A search may reopen a handle late in a CTU. The run ``reopen_ctu`` keeps every handle open with 71
units each and aborts and reopens one after the 12,990th query (13,044 cycles), or after the
12,960th (13,044), and ``reopen_ctu_nested`` does the same in a chain of eleven handles and then
commits the chain into the root before the advance (13,049). The reopen takes the aborted entry
while its reclaim runs (see Open), so neither the advance nor the commits wait for the reclaim.

Folds of recent commits can hold both spare entries late in a CTU. The run ``refold_ctu`` commits,
reopens and commits again one handle after the 12,990th query, and its advance is accepted with
the 13,000th query, since only an open waits for a fold (13,044 cycles). The same holds with an
abort and an open of the parent in place of the reopen and the second commit, and with every handle
in one chain (13,044 each, and 13,043 with ``VERSIONS`` = 24).

One case remains open. An advance accepted with the 13,000th query may take 72 cycles, counted as
the interface specification counts them, and the longest advance takes 77 (see Advance). Its drain
of the queued writes takes up to 21 cycles and its reads and copies up to 56, against 3 and 39 at
least, so such a CTU takes 13,076 cycles. The run ``advance_longest`` drives the derived input and
measures 77.

Latency
~~~~~~~

The query pipeline has six stages after acceptance (see Query pipeline), so a response appears
six cycles after its query, against the limit of seven. Every SRAM input and output has a
register beside the macro, which costs two of the six cycles and keeps the macro paths short.

Memories
~~~~~~~~

=================  ======  ===================  ============================================
memory             macros  macro                contents
=================  ======  ===================  ============================================
state pool, mode   4       ``fakeram_256x128``  mode word of each slot, one macro per bank
state pool, border 4       ``fakeram_256x128``  border word of each slot
pointer map        4       ``fakeram7_64x256``  one 256-bit word per inside unit, holding a
                                                10-bit slot pointer for every entry
=================  ======  ===================  ============================================

A slot number is 10 bits: bits 9:8 are the pool bank and bits 7:0 the address in the bank. Of
the 256 slots of each bank, addresses 0 to 229 serve inside units (920 slots in all) and 230 to
255 are reserved (104 slots) for outside positions.

=========================  ==============  =============================
reserved use               units           reserved index *r*
=========================  ==============  =============================
above row, buffer 0        33 (x = -1..31) 0 to 32
above row, buffer 1        33              33 to 65
left column                16 (y = 0..15)  66 to 81
bottom-row copy            16 (x = 0..15)  82 to 97
spare                      6               98 to 103
=========================  ==============  =============================

Reserved index *r* is slot bank *r* mod 4 at address 230 + *r* / 4, so each reserved group is
spread over the four banks. The above row is double-buffered because the line buffer loads the
next CTU's row while the current one is being read.

The pointer-map bank of an inside position is ``{pos[4], pos[0]}`` (``{y[0], x[0]}``) and its
address is ``{pos[7:5], pos[3:1]}``, so the four neighbours of a unit lie in four banks. Entry
*e*'s field is bits 10e+9 to 10e of the word. With ``VERSIONS`` = 24 the 25 fields fill 250 of
the 256 bits, which sets the upper end of the accepted range.

Sizing of ``VERSIONS``
~~~~~~~~~~~~~~~~~~~~~~

The number of handles sets the size of the version table, whose bitmap alone holds (``VERSIONS`` +
1) x 256 flops. The accepted range is 12 to 24. Fewer handles should limit how deep the search may
nest, never its rate. The value is chosen after the first synthesis to come nearest to 50,000 placed
instances. The synthesised netlist had 100,354 cells at ``VERSIONS`` = 16 (flow synthesis of commit
023b5cd), far above the target at any value in the range, so the release uses the smallest accepted
value, 12. The workload run then closes a CTU in 13,047 cycles, 24 under the budget (see Cycle
budget), and a search can nest eleven candidates below the root. The number of entries limits only
an open that finds both spare entries in folds. That open waits inside the block for the first fold
to end, and the query port, the other commands and writes through other handles keep their rates.

Size
~~~~

The figure of about 50,000 placed instances was an estimate. The trial synthesis at ``VERSIONS``
= 12 gave 89,204 cells, so the planned size is corrected to that synthesis, and the function is
neither cut nor padded to meet the old figure. Placed instances are held to at most 120,000, the
synthesis plus about a third for placement repair, the clock tree and hold buffers. The
synthesis of commit 10d7831 has 18,018 flops:

======================  =====  ==================================================================
unit                    flops  largest groups
======================  =====  ==================================================================
``u_version_table``     3,946  13 valid rows of 256 bits (3,328), the resolve's unit row (256)
``u_query``             2,917  pool read staging (1,536), forwarding stages of 256 bits
``u_pointer_map``       2,534  per-bank write-back and spare words (2 x 1,024), field tags
``u_line_buffer``       1,700  above-row staging (1,024), spare and output words (2 x 256)
``ncs`` (top level)     1,413  pool read capture (1,024), entry ancestor rows (169), map owners
``u_write``             1,344  write data staging (1,024), decode register (256)
``u_state_pool``        1,068  per-bank write data beside the pool macros (1,024)
``u_allocator``         1,058  free map (920), quarantined slots (80)
``u_through_bus``       1,024  the bus's two stages of 512 bits
``u_commit``              775  target row (256), pending rows (192), walk step encoders (64)
``u_regs``                239  register port, counters (128), synchronisers
======================  =====  ==================================================================

Bank loads
~~~~~~~~~~

Per CTU the pointer map sees about 13,000 query reads, 13,000 write accesses (a read and a
write-back for each of 6,500 writes), about 3,000 fold accesses and about 5,000 reclaim reads,
which is 34,000 of the 52,288 bank-cycles (65%). The pool sees 13,000 query reads, 6,500 writes
and the advance and line-buffer traffic, which is about 37% of its bank-cycles.

Versions, entries and handles
-----------------------------

A handle is what the ports name. An *entry* is what the bitmaps, the ancestor matrix and the
pointer-word fields are indexed by. There are ``VERSIONS`` + 1 entries. Entry 0 belongs to the
root after reset and after every advance, and the rest are on a free list.

The version table keeps, for each entry *e*:

- a 256-bit valid row: bit *u* is set when entry *e* holds its own slot for inside unit *u*
- its parent entry
- its ancestor row: the set of entries that it sees, itself included

and for each handle *h*: an open flag, its top entry (the entry that writes go to and where its
queries start), its base entry (the one that it took when it was opened) and its parent handle.

Query resolve
~~~~~~~~~~~~~

A query of unit *u* through handle *h* starts at *h*'s top entry *t*. The candidates are the
entries *e* in *t*'s ancestor row whose bit *u* is set. They all lie on one chain, and the owner is
the candidate that is no other candidate's ancestor, which is the one nearest to *t*. The owner's
field in unit *u*'s pointer word gives the slot, and the slot gives the data. With no candidate
the answer is zero words.

Open
~~~~

An open of handle *c* under parent *p* takes a free entry *n*, sets its parent to *p*'s top entry
*t*, its ancestor row to *t*'s with bit *n* added, and makes *n* both the top and the base of *c*.
The open clears row *n*. The entry is either free or the base entry of an aborted handle whose
reclaim is the running walk (see Abort), and the open prefers the latter. The command port holds
back a command only where, once the command in hand has taken effect, no entry can be taken, a
handle other than the root is closed and no fold is queued or running. Commits, aborts and the
advance take no entry, so they never wait for one. An open that finds no entry while folds hold
both spare entries stays in the command register until the first fold ends, with ``cmt_ready``
low. Queries through the new handle meanwhile read its parent's top entry, and writes through it
wait in the write input register until the cycle after the open. Every other open takes effect in
the cycle after its acceptance.

Commit
~~~~~~

A commit of winner *w* (parent handle *p*) does three things in one cycle. The parent's top
becomes the winner's top entry, the winner's handle closes, and a fold of the winner's base entry
*b* joins the walk queue. Entry *b*'s parent is the entry that was *p*'s top when *w* was
opened. Because *w* must be *p*'s only open child, that entry is still *p*'s top at the commit,
so after the relabel *p*'s chain runs through all of *w*'s entries and then *p*'s own, and every
later query through *p* finds the winner's data first.

The fold then merges *b* into its parent entry *l* in the background. For every unit *u* in *b*'s
row, the walk reads the pointer word, frees *l*'s old slot if *l* has bit *u*, copies *b*'s field
into *l*'s field, and writes the word back. When the walk ends, *l*'s row takes *b*'s bits (OR),
every handle top and entry parent that named *b* moves to *l*, *b*'s bit leaves every ancestor row,
*b*'s row is cleared and *b* returns to the free list, all in one cycle. Until that cycle the
owner of a folded unit is still *b*, so the chain reads correctly at every step.

The walk takes the shorter way. Before it starts it counts both rows, and when *l*'s row holds
fewer units than *b*'s, it walks *l*'s row the other way round: for every unit in *l*'s row it frees
*l*'s slot where *b* has the unit too, and otherwise copies *l*'s field into *b*'s field. At the end
*b* takes *l*'s bits and *l*'s place (its parent, its ancestor bit, the tops and bases that named
*l*, and queued walks that name it), and *l* is freed. Queued writes are not renamed: the walk
ends only once no queued write names *l* (see Walk queue). Either way the chain ends with
one entry holding the union with the winner's data on top, and the walk costs as many steps as the
smaller row has units. The first design walked *b*'s row only, and a search that commits large
winners into small parents then kept entries busy for so long that opens waited and a CTU took
up to 21,957 cycles.

Writes can reach *b* while it is being folded, because *b* is in *p*'s chain. The walk therefore
runs on a *pending* copy of *b*'s row, taken when the walk starts. A write that newly sets a bit
in *b* also sets it in the pending copy, and the walk only ends when the pending copy is empty and
no write to *b* is still between its bitmap update and its pointer-map update. A write through
*p* during the fold is then never lost at the merge.

Nested commits are exact. If handle 4 commits into handle 2 and, while that fold runs, handle 2
commits into handle 1, the queue holds the fold of handle 4's base into handle 2's base and then
the fold of handle 2's base into handle 1's base, in commit order. The first fold's end moves
handle 1's top from handle 4's entry to handle 2's, and the second fold then merges that entry into
handle 1's base.

Abort
~~~~~

An abort of handle *a* closes it at once, so that no later query or write can reach it, and puts a
reclaim of its base entry *b* on the walk queue. The folds of *a*'s own committed children into
*b* are ahead of it in the queue, so when the reclaim starts *b* holds everything that *a* wrote.
The reclaim copies *b*'s row into the walk's pending row when it starts, then reads each pointer
word and frees *b*'s slot. At its end *b*'s row and ancestor bit are cleared and *b* goes back on
the free list.

An open may take *b* while its reclaim runs. The open clears *b*'s row, and the reclaim goes on
from its copy. A write through the new handle to a unit that is still in the pending row, or in
the walk's step register, is then an overwrite: it reads the old slot from *b*'s field and keeps
it, and the unit leaves the pending row (a step that held it is dropped in the next cycle, while
the queued write still blocks it). A write to a unit that the walk has already issued is new and
takes a fresh slot, and its pointer-map access comes after the step's read. Such a reclaim ends
without freeing *b* or clearing its row, and it need not wait for writes to *b*.

Walk queue
~~~~~~~~~~

Folds and reclaims share one first-in first-out queue with one place for each entry, and one walk
runs at a time. A walk handles one unit per step, and keeps one step in hand for each pointer-map
bank so that steps of different banks overlap. A step waits while the pointer-map bank of its unit
is busy, and while any write to its unit is still in the write input stage or the write queue,
because the walk must read the field that the write leaves behind. That covers a write through
the parent that was accepted before the commit and targets the fold's lower entry, whose late
pointer update would otherwise overwrite the slot that the fold has just copied there.

In a reverse fold, the bit that a step gives *b* reaches *b*'s row one cycle after the step is
issued, from registers, so that the step's bank arbitration stays off the row bits. In that cycle
a query through *b* still finds the unit in *l*, whose field names the same slot, and a write's
bit test sees the bit through a bypass.

A write's new bit reaches the pending copy in the write's stage 2, from registers, so that the
bit test and the walk's rows are never in one cycle. The write is in the write queue by then,
which holds back the step of its unit and the end of a walk of its entry, and a walk that starts
in the write's stage 1 still gets the bit in the next cycle. A walk ends, with its merge or its
release of the entry, only in a cycle in which

- the pending copy is empty and no step is in flight
- no write to the walked entry is left in the write queue, because such a write is forwarded only
  under its own entry and its pool write may not have landed yet
- no write is in stage 1, because it could otherwise set a bit in the entry that is freed in
  this cycle

A command that takes effect in the cycle in which a walk ends reads its tops and parents through
that cycle's renames (a bypass), so it never takes the freed entry as a parent, a top or a target.
Holding the walk's end for a command instead cost up to 49 cycles a CTU at ``VERSIONS`` = 12.

These conditions cost at most a few cycles at the end of a walk. The merge also moves the top entry
of a query that is leaving stage 0 in the merge cycle, exactly as it moves the handle tops, so the
query resolves from the lower entry. The protocol models found each of these conditions (see the
protocol model document).

Slot allocation and quarantine
------------------------------

The allocator keeps a 1,024-bit free map, one bit per slot, with the 104 reserved slots never
free. Each bank has a *ready slot* register, filled from the bank's free map by a priority
encoder, and a write that needs a new slot takes one bank's ready slot in its first stage. The
allocator turns among the banks that have a ready slot, so that new units spread over the pool
banks. A slot is never handed out twice: the taken slot is removed from the free map and from the
encoder's next choice in the same cycle.

A freed slot waits in an eight-stage quarantine line before its free-map bit is set again. At most
one slot is freed per cycle, because only the single running walk frees slots. A query reads the
pool at most three cycles after it resolves, so a query that resolved before a commit or abort
still reads the data that it resolved to.

The write port is held when fewer than four slots are free. Every accepted write that needs a new
slot then finds one in its first stage, so a write never waits for a slot inside the block, and an
abort is never blocked behind a write.

The free-slot count (``STATUS``) is exact in every cycle. Inside, the count register takes a take
one cycle late from a flop of its own, and the output subtracts that flop, because the take comes
at the end of the write's bit test and would otherwise reach all eleven count flops in its cycle.

Pipelines
---------

Stage *n* of a transfer accepted in cycle *t* runs in cycle *t* + *n*, and its results are
registered at the end of that cycle. Stage 0 is the acceptance cycle itself.

Query pipeline
~~~~~~~~~~~~~~

=====  ====================================================================================
stage  query
=====  ====================================================================================
0      accept; map the handle to its top entry (with the command bypass below); decode the
       position to a 256-bit one-hot unit register; load the pointer-map bank's address
       register; compare the position with the unit of every write-queue place
1      resolve (candidates, owner); pointer-map read; forwarding select from the registered
       compares
2      select the owner's field from the pointer word (with write-back forwarding), or the
       reserved slot of an outside position; load the pool bank's address register
3      pool read of the slot's bank (both macros)
4      pool data captured in the bank's capture register beside the macros
5      select the bank, or the forwarded write data, or zero; into the response buffer
6      ``rsp_valid``
=====  ====================================================================================

No stage between acceptance and the response buffer ever stalls. The resolve is the hardest path.
The one-hot unit register loaded in stage 0 gives each bitmap bit an AND with its unit's one-hot
bit, and each entry's candidate is an OR over its 256 products. That replaces 256:1 selects driven
by a position with a fanout of 4,096, and each one-hot bit drives only one gate per entry.

The response buffer has one place for every stage that can hold a query in flight, plus the output
register. ``qry_ready`` is registered and is high only when every query in flight and one more have
a place, so back-pressure on ``rsp_ready`` stops acceptance and never the pipeline.

Command bypass. A command accepted in cycle *t* is in the command register in cycle *t* + 1 and
takes effect at the end of that cycle. A query accepted in cycle *t* + 1 must already see it, so
stage 0's handle lookup takes the pending command into account: a commit maps its parent handle
to the winner's top entry and its winner to closed, an abort maps its handle to closed, and an
open maps its new handle to the entry that it takes.

Write pipeline
~~~~~~~~~~~~~~

=====  ====================================================================================
stage  write
=====  ====================================================================================
0      accept into the write input register; decode the position to a 256-bit one-hot
       unit register
1      map the handle to its top entry; set the unit's bit in that entry; test whether the
       bit was already set, and if it was not, take a ready slot; push into the write queue
2      if the bit was new, set it in the pending row of a running walk of that entry
queue  pointer-map read of the unit's word (a new unit's slot goes into the top entry's
       field and the word is written back; an overwrite takes its slot from the field),
       then the pool write of both words; the write leaves the queue when its pool write
       is issued
=====  ====================================================================================

Stage 1's top entry and open flag are registers, loaded as the write enters the stage from the
tops and flags as that cycle's command and walk end leave them, which are the values that stage 1
would map. The row update and the bit test's take then start from a flop instead of the handle's
decode and 12-way select, which took about 550 ps on W7b's tree.

The write queue has four places and works in order. Its head first gets its pointer-map access
and then its pool access, each in a cycle in which the query pipeline leaves that bank free. The
port accepts a write every other cycle and only when the queue has room (counted without that
cycle's departure, which is slightly conservative), so stage 1 never waits.

Forwarding. A query resolving in stage 1 compares its unit with every write in the queue. A queued
write to the query's unit whose entry is among the query's candidates counts as a candidate, and
if such a write's entry is the owner, the query takes the data of the youngest such write and
carries it to stage 5. A write still in stage 1 is in the same cycle as the query's own
acceptance cycle plus one, which means it was accepted with or after the query, so it is not
compared. A write leaves the queue only once its pool write has been issued, and the query's own
pool read comes at least two cycles after its compare, so every write that the query does not
find in the queue is already in the pool.

Pointer-map bank controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank does one access per cycle. A query's read is decided in its stage 0 and always takes
the bank in the next cycle. Maintenance accesses (a queued write's read and write-back, a walk
step's read and write-back, a reclaim read) use the cycles that queries leave free, decided one
cycle ahead from the query being accepted at the port. Writes come before walk steps.

A read-modify-write locks its word from its read until its write-back has been issued, and no
other maintenance access to that word starts meanwhile. Plain reads of other words of the bank go
ahead. The new word waits in one of the bank's two write-back
registers until a free cycle. A query read of the same address in that time returns the word from
the write-back register in place of the macro's. That is how two updates of one pointer word (a
fold's and a write's, for instance) can never undo each other.

Each bank tests the walk's step of its own bank in every cycle, whether or not the walk offers it:
the lock of its word, room for a modification, and a cycle that the query, the write-backs and the
writes leave free. The walk takes the answer of the bank that it offers, so the bank's test does
not wait for the walk's choice, and the walk keeps beside each bank's step whether the target row
already holds its unit. The query's owner entry reaches the banks as one register for each bank,
clear in every bank but the one that the query reads, so each bank selects its field from a
register beside it and the four fields combine by OR. These are structure only: the cycle of
every access is the one that the rules above give.

Pool arbitration
~~~~~~~~~~~~~~~~

Each pool bank does one access per cycle. Query reads come first and are known from stage 2. The
write queue's pool writes, the advance's copies and the line-buffer input go into the bank's
address and data registers in cycles that queries leave free, and line-buffer output reads come
last.

Advance
~~~~~~~

An advance holds ``qry_ready``, ``wr_ready``, ``lbi_ready`` and ``cmt_ready`` low from the cycle
after its acceptance. It waits until the write input register, the write queue and the line-buffer
input places are empty and the previous bottom-row stream has ended. It then sends 32 internal
queries through the query pipeline on handle 0: the 16 units of the bottom row and the 16 units
of the right column, so that the corner unit 255 is read once for each of its two copies. Their
stage-5 data goes to the write queue and to the idle line-buffer input places as copies into
reserved slots instead of the response buffer: bottom-row units to the bottom-row copy,
right-column units to the left column. The queries go out one per cycle while fewer than eight
copies are held or in flight, so a copy that waits for a pool bank read by a later query can pause
them. When the last copy has been written, one cycle resets the version table
(entry 0 for the root, all other entries free, every row and every pending walk cleared), the free
map (all 920 slots free) and the quarantine, swaps the above-row buffers, marks the left column and
the bottom-row copy valid, and starts the bottom-row stream. The ports open again in the next cycle,
``wr_ready`` among them, because the write port counts all 920 slots as free in the clearing cycle.
Outstanding walks are simply cancelled, because every slot becomes free at once.

The length of an advance is counted from its acceptance in cycle *A* to the first cycle in which
the ports are open again, without the wait for the stream. It has three stages:

==============================================  ===  ===  ==========================================
stage                                           min  max  longest case
==============================================  ===  ===  ==========================================
drain, from *A* to the first internal query     3    21   four new-unit writes to one pointer word
                                                          behind two held write-backs
internal queries, to the cycle after the last   32   48   runs of reads from the pool bank of the
                                                          oldest held copy
finish, to the clearing cycle included          7    9    copies still held after the last query
whole advance                                   42   77   queries and finish together at most 56
==============================================  ===  ===  ==========================================

Drain. The command register holds the advance from *A* + 1, the drain starts in *A* + 2, and the
first internal query goes out in the cycle after the first drain cycle that finds the write input
register and the write queue empty, so in *A* + 3 at the earliest. After *A* no query, write or walk
step takes a pointer-map bank, and a bank serves only the queued writes and the write-backs left
from before. A write of a unit that is new to its version reads the pointer word and writes it
back, and the word stays locked from the read's grant *g* until *g* + 3, so four such writes of
one unit through four handles are granted at least four cycles apart. Queries that claim the
unit's bank in every cycle up to *A* hold back the first grant to *A* + 1. They can also hold back
the write-backs of two earlier new-unit writes of that bank, which then go out in *A* + 1 and
*A* + 2 and keep the queue's access waiting. When the second of them wrote the same unit through a
fifth handle, its word stays locked in *A* + 3 too. The four writes are then granted in *A* + 4,
*A* + 8, *A* + 12 and *A* + 16, the last pool write goes out in *A* + 19, and the first internal
query in *A* + 21. No more than two write-backs can wait, because a bank takes a new-unit write
only while fewer than two modified words are in flight or waiting. Loads left in the line-buffer
input places are written by *A* + 6, well inside that time.

Queries and copies. The copy of the *k*-th internal query goes to pool bank (*k* + 2) mod 4 and
leaves stage 5 five cycles after its query. It takes a line-buffer input place while fewer than four
are full, and the write queue otherwise. The places and the queue each write only their oldest copy,
one per cycle. That copy waits while an internal query reads the same pool bank, and in the write
queue also while the oldest line-buffer copy wants that bank. With five copies in flight, three held
copies use up the eight credits and stop the queries. Without conflicts the queries take 32 cycles
and the finish 7. An exhaustive search over the pool bank of every edge unit, or none for an
unwritten unit, in a cycle model of these rules gives at most 56 cycles from the first internal
query to the open ports. The model agrees exactly with the RTL on the 1,221 trials of the
testbench's run ``advance_longest`` whose write unit is not an edge unit. One input that takes 56
cycles leaves the bottom row's units at x = 0 to 3 and the right column's unit at y = 2 unwritten,
and keeps the others in pool banks 2 and 1 in runs, ``----22221111122222-222221111122`` for x = 0 to
15 and then y = 0 to 14.

The two parts add up, because the queries start with the write queue and the input places empty.
With both inputs together the advance takes 77 cycles, which the testbench's run
``advance_longest`` measures (see Cycle budget per CTU).

Line buffer
~~~~~~~~~~~

A line-buffer input transfer waits in one of four input places and goes into the next above-row
buffer by a pool write into its reserved slot, then sets the unit's valid bit. The advance waits for
the input places to empty. Pool banks serve query reads first, then line-buffer loads, then queued
writes, then line-buffer output reads. The output stream reads the bottom-row copy, one unit at a
time, into a two-place output buffer that drives ``lbo_*``.

Register port
-------------

The ``reg_clk`` side holds the request (address, data and direction) in registers, and raises a
request level. The level crosses to ``clk`` through a two-flop synchroniser (``ncs_sync``). The
``clk`` side, seeing it, performs the access on the registers, which all live in the ``clk``
domain, captures the read data and raises an acknowledge level. The held request fields are stable
whenever the ``clk`` side samples them, so they cross without their own synchronisers. The
acknowledge crosses back through another synchroniser, the ``reg_clk`` side captures the read data
(held stable by the same rule), pulses ``reg_ack`` and drops the request level. The ``clk`` side
drops the acknowledge level when it sees the request fall. A new request starts only when the
synchronised acknowledge is low.

A reset of one side alone leaves the other running. ``rst_n`` resets neither the request's
synchroniser nor the acknowledge level, so the four-phase handshake runs through a core reset. An
access that the ``clk`` side has taken is performed once, and its read data stays in place until
the ``reg_clk`` side has captured it and dropped the request. Were the acknowledge cleared by the
core reset, the ``clk`` side would serve the still-raised request again and reload the read data
while the ``reg_clk`` side might be capturing it on the acknowledge from before the reset. An
access that the ``clk`` side has not taken waits for the end of the reset, because the core's
reset clears the synchronised port reset below. If ``reg_rst_n`` resets the ``reg_clk`` side, its
request level falls, the ``clk`` side drops its acknowledge, and the ``reg_clk`` side waits for
that before it starts the next access.

The ``clk`` side takes a request only while the ``reg_clk`` side is out of reset. A third
synchroniser (``u_port_reset_sync``, reset by the core's reset) brings ``reg_rst_n`` to ``clk``,
and the request level is ignored while its output is low, which is while ``reg_rst_n`` is low and
for two ``clk`` cycles after it rises. We need this at power-up. The request level and the held
fields are unknown until the first ``reg_clk`` edge under ``reg_rst_n``, and ``rst_n`` may end
before that edge. A request level that starts high would otherwise be served with random fields,
and a random write could land (a write of 0 to ``CONTROL``, for example, stops every counter).
This needs ``reg_rst_n`` to be asserted at power-up before ``rst_n`` is released. A port that was
never reset cannot be told from one that was reset before a later reset of the core alone, so no
design can serve both, and the interface makes it a power-up rule. In normal operation nothing
changes. A request
rises at a ``reg_clk`` edge after the one at which ``reg_rst_n`` was released, at least 6 ns
(nearly five ``clk`` cycles) later, so the synchronised reset is always high before the request
arrives. The constraints bound the path from ``reg_rst_n`` into its synchroniser to one ``clk``
period, which keeps that order.

Resets and their lengths
------------------------

Both resets are synchronous. Every control register is reset, and wide data registers whose
contents are qualified by a valid bit are not. SRAM contents are never reset, since every slot is
either free or covered by a valid bit.

The core takes its reset from a register that samples ``rst_n`` (``core_rst_n`` in ``ncs``), not
from the port. The reset reaches every bitmap row and control flop, and its buffer tree then has
a whole cycle, where from the port it had only the 750 ps left by the input budget. Only that
register and the gates that force the six reset-gated outputs low (the four readies, ``rsp_valid``
and ``lbo_valid``) see ``rst_n`` itself. Each gate takes both ``rst_n`` and the register, so the
outputs are low from the first cycle of the reset to the first cycle after it, which is the last
cycle of the core's own reset. In the first cycle of the reset the core still runs with its
ports closed, and whatever it does then is cleared in the next cycle. The bitmap rows take the
reset as a term of its own at their flops, apart from the row decode.

A reset must be held for two cycles of its clock, so the core's own reset lasts two cycles too.
One cycle clears every register, and the second covers a reset edge that meets a transfer in its
acceptance cycle, because the ready outputs are gated by the reset input directly.

The register port needs one more rule, because a level is defined only after a clock edge under
the reset of the side that drives it. The ``clk`` side can leave reset long before the first
``reg_clk`` edge, so it ignores the request level while ``reg_rst_n`` is low (see Register port).
The shortest ``reg_rst_n`` of two ``reg_clk`` cycles lasts 16 ``clk`` cycles, so its synchroniser
always sees it. The request's synchroniser and the acknowledge level have no reset. At power-up
they clear once ``reg_rst_n`` has cleared the request level and ``rst_n`` the core's access flop,
and the ``clk`` side takes no request before ``reg_rst_n`` has risen again.

Floorplan
---------

The die is 353.16 x 176.58 um, a 2:1 rectangle at 52% starting utilisation of the synthesised
netlist, with a core margin of 2.16 um. It has three bands. The north strip, 24.3 um tall, holds
the line-buffer and register ports. The middle band holds the state pool's eight macros and the
through-bus stages, and the south region holds the query, write and commit logic, the version
table and the allocator, with the pointer map's two pairs in its corners.

.. code-block:: text

    north:  lbi_*        scan_in  clk  reg_*  scan_out        lbo_*
   +------------------------------------------------------------------------+
   |  line-buffer input, register port, line-buffer output (north strip)    |
   W bus [M0|ch|B0] gap [M1|ch|B1] gap [M2|ch|B2] gap [M3|ch|B3] bus        E
   |                                                                        |
   | [PM0|ch|PM1]   query, write and commit logic, version table  [PM2|ch|PM3]|
   +------------------------------------------------------------------------+
    south:  rsp_*          qry_*  rst_n  cmt_*  wr_*             wr_*

Each pool bank is a mirrored pair, its mode macro (M) west and its border macro (B) east, with
their pins facing a 16.2 um channel that holds the bank's capture and staging registers. The four
pairs are spread over the band with gaps of 35.7 um between them, and the gaps are closed to cells:
left open, they filled with the response select and the write fan-out, whose nets then crossed the
pool macros on M6, the only horizontal layer over them, and global route overflowed there (runs A1
and R1). The pointer map's two mirrored pairs face channels of 16.2 um in the south-west and
south-east corners. Every macro stands on a multiple of 2.16 um from the core's edge, so that its
M4 pins lie on the M4 tracks. Rows are cut around each macro by its halo, and the pin channels are
kept at half density at most, which leaves room for the pins' escapes and for the hold buffers of
the SRAM inputs.

The channels stay open during global placement. Closing them then, and putting each bank's
registers at its own macro pins afterwards, took the overflow over the third pool pair from 449 to
16 without a clock tree (run O1), but cost 3,831 failing endpoints at placement and -501.6 ps after
the tree, against 2,834 and -198.7 ps with the channels open (runs E2 and E4), so it was taken out
again.

Each end of the band, 21.6 um wide, holds one stage of the through-bus. After global placement the
flow puts every flop of the west stage beside its ``thru_in`` pin and every flop of the east stage
beside its ``thru_out`` pin (``flow/bus_stages.tcl``), so the bus crosses the band on M6 over the
macros in the cycle between the stages. Left to the placer, both stages went to the east end
(run N3), and every bit then crossed the die inside its input budget.

Between the stages each bit has exactly one BUFx6f repeater in each of the four pin channels, which
the flow places after global placement, so the spans over the macros are 85 to 98 um. The nets that
the repeaters drive are kept from the placement's and the tree's repair, because the repair reads
the placement estimate's mean wire of 32 ohm/um, while over the macros the bus can run only on M6
at about 12 ohm/um. With the estimate, a span comes to about 72 ps of transition at SS, and with M6
wires to about 50 ps, within the 70 ps limit. Left to the repair, the bus had 8 to 21 BUFx4f
repeaters a bit (5,475 in all on W8's placement), about 740 of them in or beside the third pair's
channel, and global route overflowed there most (runs W8 to W12).

The rows, measured on the floorplan database, give 15,085 um2 for cells in the south region, 8,157
um2 in the middle band (its ends and the pool channels) and 8,744 um2 in the north strip, 31,986
um2 in all.

A packed floorplan was tried during closure: the pool pairs back to back with only their halos
between them, and the four pointer-map macros in two columns facing one 32.4 um channel at the
middle of the band, above the query pins. It gives 40,424 um2 of rows (20,966 in the south region),
but it placed worse (runs M2 and M5, ``runs/floorplan_m.rst``): the version table split in two
around the map cluster's south end, the walk state's fan-out to the bitmap rows failed by up to
519 ps before timing repair, and after it the worst slack was -174 ps against -43 ps. Its global
route ended with 1,706 overflow, and the first floorplan with the same netlist and the bus fence
ended with 1,517 and 4% less wire (run E1). The first floorplan stays until a packed plan places
the version table in one piece.

Clock tree
----------

Above the leaf buffers the clock nets run on M5 to M7 only. A trunk still has to come down to
the input pin of every buffer and clock gate that it drives, and the via stack with its landing
patches on M1 to M4 is pin access rather than routing, so such pieces are allowed within 0.3 um of
the pin. The figure follows from the technology LEF: the M4 landing patch at its minimum area is
83 nm long (0.002 um2 at 24 nm width), reaching the trunk's M5 track and the M4 track costs up to
half a pitch of each (24 nm), and stepping one track aside on M2, M3 and M4 to pass the cell's
other pins costs 36, 36 and 48 nm, about 0.25 um in all. Any other piece below M5, such as an M4
jog between two M5 tracks or an M3 run to the next buffer, is trunk wiring and fails the
clock-layer check (``scripts/layout_targets.tcl``). Leaf nets, whose loads are only flop,
clock-gate and macro clock pins, may use any routing layer.

Each clock gate is copied for every group of at most 16 of its registers within 30 um (half
perimeter), the size of the builder's own leaf clusters, and the copy stands at the group's centre
before the tree is built (``flow/cts_gate_copies.tcl``). A gate whose registers spread over half
the die otherwise needs up to 258 ps below it, and the builder then delays every other leaf to
match (runs K1 to K3). The copies share the gate's clock, enable and test enable, so the function
is unchanged. Once the tree is built, each copy drives its registers directly, as a leaf buffer
does, and the builder's buffers and dummy loads below it are removed: with groups of 64 within
80 um the builder put two levels below every copy, and the gate's clock pin came 100 to 112 ps
ahead of its registers (W5), which every enable path lost and every other group was delayed to
match. The gates are ICGx5 cells, and a gate whose output slew exceeds 40 ps at SS with its
registers and wire becomes an ICGx8DC, whose enable setup time is about 35 ps longer.

The copies' enables get a tree of two levels: a buffer at the centre of each group of at most 8
copies within 40 um, and a BUFx12 beside the enable's driver that feeds those buffers, so that the
enable's logic sees one load. A design repair then buffers the long nets of those trees and any
other net over the slew and capacitance limits: on W5's placement it found 1,933 such nets (run W6),
among them the copies' enables, one of which had reached 469 ps of slew on W5's tree. After the tree
the flow repairs setup, bounded in iterations, and then hold at both corners. On the global route's
parasitics it repairs hold only: setup repair there made no headway on E2's and E5's trees, and on
W8's it took the worst slack from -184.2 to -245.5 ps in 150 iterations (run W9), swinging between
-180 and -281 ps as each of its changes was routed again.

Once the tree is legal, every leaf buffer of the register tree and every clock gate on ``clk``
is a group, and each group gets delay buffers at its input until its mean latency is near the
latest group's (``flow/cts_balance.tcl``). Since the latest group sets the latency of all of
them, two cases are mended first. A leaf buffer whose input arrives more than 50 ps after the
median leaf input hangs on a distant tap through a chain of repair buffers, so it is fed again
from the nearest tap of the last level, with a buffer every 80 um at most, and the chain is
removed. In
W2 four such leaves in the north strip above the third pool pair came in at 515 ps against a
median of 363 ps and set the target at 563 ps, where the next group stood at 491 ps. Flops that
hang directly on a trunk buffer, which also drives buffers, get a leaf buffer of their own and
are balanced as one group, since otherwise they are clocked about 250 ps before their scan
neighbours (W2's worst hold path after the tree).

Clock gating and scan
---------------------

Clock gates (``ncs_clock_gate``, an integrated clock gate with its test enable on ``scan_en``)
cover each bitmap row, each slice of the free map, the wide pipeline and buffer registers, and the
pool and pointer-map address and data registers. The design has full scan. Flops are replaced by
scan flops on the placed database and stitched into eight chains in placement order, seven on
``clk`` and one on ``reg_clk``. In shift mode both clocks run at 100 MHz from their ports.
