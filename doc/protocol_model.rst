Version protocol models
=======================

The version protocol of ``ncs`` (open, write, commit, abort, advance, the folds and reclaims of
the walk engine, and slot allocation) is checked in two Murphi models before the version table's
RTL is written. The message model checks the protocol's steps in every order. The pipeline model
checks the same protocol cycle by cycle, with the timing of the Pipelines section of the block
specification. Both models fold in the direction that the RTL takes: a fold walks the smaller of
the two rows, and when the target's row is smaller the target's fields move into the folded entry,
which then takes the target's place. Both end a walk as the RTL does: one cycle after its last
step at the earliest, with no write in stage 1 and no queued write that names the entry being
freed. The end then renames every other reference to that entry. The pipeline model also lands
a reverse fold's mark in the folded entry's row one cycle after the step, as the RTL does.

Both are run by ``make model`` (``models/run.sh``), which installs rumur if it is missing, builds
each model with ``cc -O2 -mcx16 -pthread``, runs it on four threads with a limit of five minutes,
and fails unless every model reports no error. ``models/run.sh --faults`` removes one
protocol fix at a time and fails unless each variant gives a counterexample with its expected
message (``make model-faults``). Run names after the option select single runs of either list.

Size
----

Both models use three handles (the root and two more), four entries, two inside units and six
slots, the smallest size at which requests collide. Data words are reduced to one written value
against zero words, so a lost or misplaced write shows up either as a wrong answer (written
against zero) or as a slot with no holder or two holders. Entries and slots are scalarsets, so
states that differ only in the numbering of entries or slots are explored once. In the pipeline
model a free slot or entry is taken as the first one found, which loses nothing because free ones
are indistinguishable. Idle fields are undefined.

Message model
-------------

``models/ncs_messages.m`` holds the block's state: handles (top, base, parent), entries (valid
row, parent, ancestor row), the pointer fields of every unit and entry, the pool, the free map, the
quarantine, the walk queue and the running walk with its pending row, the write input register,
the write queue and the command register. Beside it the model keeps the reference view of every
handle in the terms of the interface specification. Each step is one rule, and any enabled rule
may fire next. The steps are:

- port acceptance of a write, an open, a commit, an abort and an advance, with only legal commands
- write stage 1 (bitmap test and set, slot, pending bit), the pointer-map update and the pool write
- each command taking effect, after every write accepted before it has passed stage 1
- walk start, in either direction for a fold (see below), one fold or reclaim step per unit, fold
  end (merge) and reclaim end
- a quarantine release

A forward fold walks the folded entry *b*'s row and moves its fields into the target *l*. A reverse
fold walks *l*'s row: where *b* has the unit too, *l*'s slot is freed, and otherwise *l*'s field is
copied into *b*'s field and *b*'s bit is set. The constant ``FOLD_CHOICE`` picks the direction:
forward only, the RTL's rule (reverse when *l*'s row holds fewer units than *b*'s, counted when the
walk starts), or either direction at every walk start. A step of unit *u* waits while a write to
*u* is in the write input register or the write queue. A walk ends once its pending row is empty,
no write waits for stage 1 and no queued write names the gone entry (*b*, or *l* for a reverse
fold). The end frees the gone entry and moves every reference to it to the survivor: handle tops
and bases, entry parents and queued walks. A survivor whose parent was the gone entry takes the
gone entry's parent.

Stage 1 sets the pending bit of a new unit in this model, where the block sets it one cycle later
in stage 2. The write is in the queue by then, and the queue holds back both the step of its unit
and the end of a walk of its entry, so no rule of this model can tell the two apart. The pipeline
model checks that cycle.

In the same way, a reverse step here copies the field and sets the folded entry's bit in one rule,
where the block sets the bit from registers one cycle after the step. That cycle does not affect
this model. A query in it resolves through the target entry, whose field names the same slot, and
a write's bit test sees the bit through a bypass, so each rule here gets the answer that it would
get with the bit already set. The pipeline model checks that cycle too.

A query is atomic in this model, so it is checked as an invariant over every open handle and unit.
It resolves as the block does: candidates from the rows and from the write queue, the nearest
owner, forwarding of the youngest queued write, otherwise the owner's field and the pool.

An unexpected message stops the run with an error, for example a walk of a free entry, a slot
freed twice, an overwrite that finds an empty field, a fold whose target has no field for a
unit in its row, or a write that reaches the target of a reverse fold. The invariants are:

==========  =====================================================================================
invariant   meaning
==========  =====================================================================================
ownership   every slot is free, in quarantine, in exactly one live field, or held by a write
            between stage 1 and its pointer-map update (a folded unit's slot in the target's field
            counts once until the merge), and every live row bit has a field
data        every open handle's answer at every unit equals the reference view
order       the block and the reference agree on open handles, an entry is walked once, no fold
            into an entry sits behind that entry's reclaim, the pending row lies in the walked
            row, and no queued write names a free entry
deadlock    whenever a write, command or walk is pending, some step of the block can fire; every
            step moves a pending item forward, so the work drains once the ports are quiet
==========  =====================================================================================

The model leaves out the cycle timing, the query pipeline and the bank arbitration. With the bank
lock, a read-modify-write of a pointer word is one step, because no other maintenance access
starts on the bank before its write-back and queries read the write-back register. The write
queue has one place instead of four, and the quarantine keeps one slot and releases it early only
when no slot is free. The port rule for free slots is one slot, because in this model a write takes
its slot at stage 1 before another write can be accepted. The specification's four slots cover
the registered free count of the real pipeline. In the model an open that finds no free entry
waits, with the write port held, because a write behind such an open would otherwise hold up the
walk end that frees the entry. The RTL's command port waits where no entry can be taken and an
open could be legal, so it never reaches that state of the model, which explores more than the RTL
can do there. The models do not have the RTL's reuse of an aborted entry by an open while its
reclaim runs, nor the takeover of the old slot by a write through the new handle. That part of
the protocol is checked by the testbench only (nested and reopen_reclaim runs).

The RTL's fold rule fits in five minutes at six slots. Either direction at every walk start does
not (it passed 7.3 million states at the limit), so it is run at five slots, where it covers every
order of the protocol with one slot less of pool.

Pipeline model
--------------

``models/ncs_pipeline.m`` has one rule, the clock. In each cycle the environment offers any legal
combination of a query, a write and a command, and every register takes its next value from the
values at the start of the cycle. It contains:

- query stages 0 to 3: stage 0 maps the handle with the command bypass, stage 1 resolves, reads
  the pointer-map bank (with the write-back register forwarded) and compares with the write
  queue, stage 3 reads the pool and checks the answer against the reference view captured at
  acceptance
- write stages 1 and 2 and a two-place write queue, whose head gets its pointer-map access and
  then its pool write in cycles that queries leave free. Stage 1 sets the bitmap bit and takes the
  slot unless the bit is set or a reverse step's mark of the same entry and unit is pending (the
  bypass), and stage 2 sets the new bit in the pending row of the walk that is running in that
  cycle, from the entry and unit registered in stage 1
- the pointer-map bank controller: write-back register first, then the write queue, then the walk,
  with the bank taken by any query in stage 1
- the walk engine with both fold directions, the RTL's step waits and walk end (pending row
  empty, no write in stage 1, no queued write naming the gone entry), the mark registers of a
  reverse step, whose bit lands in the folded entry's row in the next cycle, and the renames of
  the end cycle, which also reach a command that takes effect in that cycle (an open's parent top, a
  commit's top and base, an abort's base) and a query leaving stage 0
- the eight-stage quarantine line, the allocator and the port rules for ``qry_ready``,
  ``wr_ready`` and ``cmt_ready``
- the advance: the ports are held and the walk engine pauses, it waits for the write input and the
  queue, reads both units of handle 0 through the query pipeline and checks them, then clears in
  one cycle

Every query occupies the pointer-map bank in its stage 1 and the pool bank in its stage 3, but only
one query at a time carries its answer through the pipeline to be checked. Queries change no state,
so checking them one at a time, against every other query's bank use, covers each one. A check
that the model makes inside the clock rule (a free slot read by a query, a write that finds no slot
in stage 1, pending work that makes no progress in a cycle in which both banks are free) stops the
run with an error. The invariants are the ownership and order checks that make sense per cycle.
One of them counts the holders of every slot: the free map, the quarantine line, a queued write
that has not yet made its pointer update, and the live pointer fields, with the write-back
register standing for the field that it will write. A unit that a running fold has stepped counts
in the survivor's field only. Every slot must have exactly one holder.

The pipeline model leaves out stages 4 and 5 and the response buffer, because the answer is fixed
once the pool has been read and back-pressure only stops acceptance. Both units sit in one
pointer-map bank at two addresses, and all six slots in one pool bank. The advance's two reads run
through the checked query one after the other instead of back to back, and its copies into reserved
slots, the line buffer and the outside positions are left out. A run covers every order and timing
of up to two writes and three commands after reset, with any number of queries.

At two units the RTL's fold rule never copies a field in a reverse fold. The folded entry must
hold more units than the target for the walk to run reverse, so it holds both, and every step
then frees the target's slot. The run at the RTL's rule therefore never sets a mark. A second run
(``pipeline_either``) takes either direction at every walk start, with two handles, three writes
and two commands, which is enough for a reverse fold that copies a unit and a write of that unit
in the cycle of its mark. The full block reaches that case with three units (see the
counterexamples).

The walk takes the RTL's fold direction and chooses it in the cycle in which it starts. The RTL
counts the two rows in the three cycles after the start and steps only after that, so the model's
walks start stepping three cycles earlier than the RTL's. The pointer-map bank keeps the earlier
lock: one write-back register, and no maintenance access starts while it is full. The RTL's
per-word lock, its second write-back register, the two-cycle read latency of a maintenance access
and the step register of each bank are left out, since with one bank and a one-cycle
read-modify-write they only change timing between accesses of different words. The pending copy
at the start holds the entry's row as it was at the start of that cycle, as the RTL's does, and
both rows are counted from it at once. A reverse fold reads the folded entry's row in the version
table, where the RTL keeps a copy that takes a new bit in stage 2 but no marks. The two differ
only in units that the walk has stepped already, which it never tests again, and while a write to
that unit is in stage 1 or 2, and a step of the unit waits for such a write anyway.

Decisions where the specification is silent
-------------------------------------------

- An advance keeps ``cmt_ready`` low until its clearing cycle, because it stays in the command
  register.
- A fold whose two rows hold the same number of units goes forward, as in the RTL.
- The survivor of a reverse fold takes the gone entry's parent. Other entries whose parent was the
  gone entry take the survivor as their parent.
- A write's stage 1 and a command's effect are ordered by acceptance in the message model, as the
  interface specification orders them (a write accepted with a command goes first).
- A walk may end in the cycle in which its last mark lands. The end and the mark then update the
  folded entry's row at the same edge, and the end clears only the target's row.
- No write reaches the target of a reverse fold while it runs, because the target is no handle's
  top once the commit has taken effect. Both models stop with an error if one does, and none did.

Runs
----

The figures come from ``make model`` and ``make model-faults`` (``models/run.sh`` on four
threads) on the models and RTL of this revision, with the reverse fold's registered mark. No run
of the design as built found an error. The message model at the RTL's fold rule and the pipeline
model use most of their five minutes (the pipeline run at 294 seconds leaves little margin on a
loaded machine), so a larger size or a second data value needs a cut elsewhere. The message model
did not change in this revision, and its fault runs were not repeated, so their figures are those
of the previous revision. Every pipeline fault run was repeated with the slot-holder check.
Fault runs stop at the first counterexample, and with four threads their state counts vary a
little from run to run.

===============  =============================  =========  =======  ==============
run              settings                       states     seconds  result
===============  =============================  =========  =======  ==============
messages         RTL fold rule, six slots       6,000,576  240      no error found
messages_either  either direction, five slots   5,530,268  186      no error found
pipeline         RTL fold rule and walk end     1,659,819  294      no error found
pipeline_either  either direction, two          561,906    64       no error found
                 handles, three writes, two
                 commands
===============  =============================  =========  =======  ==============

======================  ========  =========  =======  ====================================
fault run               model     states     seconds  first failing check
======================  ========  =========  =======  ====================================
fault_pending_row       messages  8,351      0        ownership
fault_bank_lock         messages  152,864    7        ownership
fault_port_hold         messages  305,291    12       deadlock (five slots)
fault_reclaim_first     messages  211        0        queued write names a free entry
fault_step_wait         messages  3,342      0        fold target has an empty field
fault_queued_write      messages  27,630     2        queued write names a free entry
fault_rename_bases      messages  15,815     1        commit names a free entry
fault_command_bypass    pipeline  644,686    61       query answer
fault_open_bypass       pipeline  267,929    19       query answer
fault_advance_hold      pipeline  374,681    29       query answer
fault_advance_query     pipeline  400,454    26       query answer
fault_end_write         pipeline  154,244    5        queued write names a free entry
fault_queued_entry      pipeline  173,067    8        ownership (pending bit after the end)
fault_command_remap     pipeline  148,675    5        live entries
fault_query_relabel     pipeline  1,027,499  148      query answer
fault_pending_start     pipeline  166,409    7        ownership (slot holders)
fault_mark_bypass       pipeline  319,401    25       ownership (slot holders), at the size
                                                      of ``pipeline_either``
======================  ========  =========  =======  ====================================

The design no longer renames queued writes at a walk end, and no longer holds the end for a
command, so the fault runs of those two earlier choices are gone. Their counterexamples are
covered by ``fault_queued_write`` and ``fault_queued_entry`` (the end waits for queued writes)
and by ``fault_command_remap`` (the bypass). The pending-bit fix of the earlier pipeline, in
which stage 1 set the bit in the walk's pending copy, is now ``FIX_PENDING_WALK_START``, and
``fault_queued_entry`` shows why the bit must reach the pending row before the walk can end.

Counterexamples
---------------

Each case below is one of ``models/run.sh --faults``, with the fix that it removes. Positions 0
and 2 are the two units (one pointer-map bank, two words), and the cases are written for the
testbench as port transfers, with the check that fails in the first form. Cycle *n* is the cycle
in which a transfer is accepted, counted from the first transfer.

Write through the parent during a fold (``FIX_PENDING_ROW``)
  Open handle 1 under 0. Commit handle 1, and in the next cycle write position 0 through handle 0
  (data A). The fold of handle 1's entry starts with an empty row, the write sets its bit after the
  walk has passed, and the merge gives handle 0's entry the bit without its field. Query position
  0 through handle 0 once ``STATUS[24]`` is low: it must return A. Without the pending row the slot
  of A has no holder.

Two read-modify-writes of one pointer word (``FIX_BANK_LOCK``)
  Open handle 1 under 0 and write position 2 through it. Commit handle 1, open handle 1 under 0
  again at once and write position 2 through it (data B). The new entry's pointer update and the
  fold's update of the same word overlap, and the fold's write-back restores the word without the
  new entry's field. Query position 2 through handle 1 after ``STATUS[24]`` falls: it must return
  B. Without the lock the slot of B has no holder.

Full pool (``FIX_PORT_HOLD``, at five slots)
  At six slots the pool can fill only when every open handle holds both units, so no write needs a
  new slot. The full block has far fewer slots than handles times units, so the fault is run at
  five slots. Handle 0 writes both units, handle 2 (under 0) writes both, handle 1 (under 2) writes
  position 0. A write of position 2 through handle 1 is accepted with no slot free, waits in stage
  1, and the abort of handle 1 that would free its slot waits behind it. For the testbench: fill
  the pool until ``STATUS[10:0]`` reads 3, check that ``wr_ready`` is low, then abort the deepest
  handle and check that the free count rises and ``wr_ready`` returns.

Reclaim before the free list (``FIX_RECLAIM_FIRST``)
  Open handle 1 under 0, write position 2 through it and abort handle 1 in the next cycle. If the
  entry returns to the free list when its reclaim starts, the write that was accepted before the
  abort makes its pointer update in a free entry, and an open in that window takes an entry whose
  fields the reclaim still reads and frees. For the testbench: write through handle 1, abort it in
  the next cycle, open handle 1 under 0 in the first cycle that ``cmt_ready`` allows, write both
  units through it, and check every answer and ``STATUS[10:0]`` after ``STATUS[24]`` falls.

Walk step beside a queued write (``FIX_STEP_WAIT``)
  Write position 2 through handle 0, open handle 1 under 0 and write position 0 through it. Write
  position 0 through handle 0 and commit handle 1 in the next cycle that ``cmt_ready`` allows, so
  that handle 0's write has passed stage 1 but not its pointer update when the fold starts. The
  forward fold's step of position 0 finds the bit in handle 0's entry but no field, and would
  free a slot that is not there yet. The wait also covers a reclaim step under a write to the
  reclaimed entry, which the walk end's wait for queued writes also covers. For the
  testbench: vary the gap between the write through handle 0 and the commit from zero to three
  cycles, and after ``STATUS[24]`` falls check position 0 through handle 0 (handle 1's data) and
  ``STATUS[10:0]``.

Walk end over a queued write (``FIX_QUEUED_ENTRY``)
  Open handle 1 under 0 and commit handle 1. Write position 0 through handle 0 twice, the second
  time after the fold step of position 0 (handle 0's top is still the folded entry). If the
  (forward) fold may end while the second write waits in the queue, the write still names the
  folded entry, which is now free, and a query of position 0 through handle 0 finds the new
  owner's field but no longer forwards the write. The walk end therefore waits until no queued
  write names the entry that it frees. In the pipeline model the same wait also keeps a fold from
  ending before a write's stage 2 has put its new bit into the pending row, and that is the case
  that the pipeline model finds first: open handle 1 under 0 in cycle 0, commit it in cycle 2 and
  write position 0 through handle 0 in cycle 3. The empty fold starts in cycle 4, the write's
  stage 1, and could end in cycle 5 while stage 2 sets the bit, so the merge gives handle 0's entry
  the bit without its field. For the testbench: a first write of position 0 through handle 0 in
  the cycle after the commit, a second one in each later cycle until ``STATUS[24]`` falls, and a
  query of position 0 through handle 0 in every cycle.

Reverse fold of a handle's base (``FIX_RENAME_BASES``)
  Write position 2 through handle 0. Open handle 1 under 0 and handle 2 under 1, write position 0
  through handle 2, then commit handle 2 and, as soon as ``cmt_ready`` allows, handle 1. The fold
  of handle 2's entry into handle 1's empty base runs reverse, so handle 2's entry takes the place
  of that base and the base is freed. Without the rename of handle bases, the commit of handle 1
  then names the freed entry. For the testbench: after ``STATUS[24]`` falls, positions 0 and 2
  through handle 0 must return handle 2's and handle 0's data, and ``STATUS[10:0]`` must read 918.

Query after a commit (``FIX_COMMAND_BYPASS``, ``FIX_OPEN_BYPASS``)
  Open handle 1 under 0. In one cycle write position 0 through handle 0 and commit handle 1. In the
  next cycle query position 0 through handle 1: it must return zero words with error bit ``query``,
  because handle 1 is closed. Without the bypass the query sees handle 1 still open. The open half:
  write position 0 through handle 0 and open handle 1 under 0 in one cycle, and query position 0
  through handle 1 in the next. It must return the written data.

Write during an advance (``FIX_ADVANCE_HOLD``, ``FIX_ADVANCE_QUERY_HOLD``)
  Accept an advance and, in the next cycle, a write of position 0 through handle 0. The advance
  waits for the write to drain and then copies it into the bottom row of the closed CTU, although
  it belongs to the next one. With the query port open too, a query in the cycle after the advance
  returns data of the closed CTU. For the testbench: ``wr_ready`` and ``qry_ready`` must be low
  from the cycle after the advance is accepted until it is done.

Walk end with a write in stage 1 (``FIX_END_WRITE``)
  Open handle 1 under 0 in cycle 0 and commit it in cycle 2. Its empty fold starts in cycle 4.
  Write position 0 through handle 0 in cycle 4, so that its stage 1 falls in cycle 5, the cycle in
  which the fold ends. The write maps to the folded entry and sets its bit in an entry that is
  freed in the same cycle, so its queued write names a free entry, and a query of position 0
  through handle 0 in cycle 7 returns zero words instead of the written data. The RTL does not end a walk in a cycle with any write in stage 1.

Command in the cycle of a walk end (``FIX_COMMAND_REMAP``)
  Write position 0 through handle 0 and open handle 1 under 0 in cycle 0, commit handle 1 in cycle
  2, and open handle 1 under 0 again in cycle 4. The open takes effect in cycle 5, in which the
  empty fold of the first entry ends, and copies the folded entry as its parent and into its
  ancestor row. The RTL maps the open's parent top, a commit's top and base and an abort's base
  through the renames of that cycle. For the testbench: query position 0 through the new handle 1
  in each of the ten cycles after the second open, and write and query position 2 through it.

Query mapped in the cycle of a merge (``FIX_QUERY_RELABEL``)
  Write position 0 through handle 0 and open handle 1 under 0. Commit handle 1 and query position 0
  through handle 0 in the cycle in which the empty fold ends. Stage 0 maps handle 0 to the folded
  entry, which is freed at the end of that cycle, and stage 1 then finds no candidate and returns
  zero words. The fix: the end also moves the top entry held by a query leaving stage 0.

Pending bit of a walk that starts in stage 1 (``FIX_PENDING_WALK_START``)
  Open handle 1 under 0 in cycle 0, commit it in cycle 2 and write position 0 through handle 0 in
  cycle 3. The fold of handle 1's empty entry starts in cycle 4, the write's stage 1, so its
  pending copy is taken before the write sets the bit. Stage 2 in cycle 5 must give the running
  walk the bit. If stage 2 instead served only a walk that was already running in stage 1 (the
  entry compare registered in stage 1), the fold never moves the unit, the merge gives handle 0's
  entry the bit without its field, and the slot of the data has no holder. For the testbench:
  query position 0 through handle 0 in every cycle until ``STATUS[24]`` falls and once after, and
  check ``STATUS[10:0]``.

Write in the cycle of a reverse fold's mark (``FIX_MARK_BYPASS``, either direction)
  Open handle 1 under 0 in cycle 0, write position 0 through handle 0 in cycle 1 and commit handle
  1 in cycle 2. The fold of handle 1's empty entry into handle 0's entry, which holds position 0,
  starts in cycle 4 and runs reverse, and its step copies position 0's field into the folded entry
  in cycle 5. A second write of position 0 through handle 0, accepted in cycle 5, has its stage 1
  in cycle 6, when the mark lands. Without the bypass its bit test finds the bit clear, so it takes a new
  slot, and its pointer update replaces the copied field. The slot of the first write then has no
  holder. Every answer stays right, so only the free count shows the loss. The RTL's fold rule
  runs this walk reverse only when the folded entry holds more units than the target, so the
  testbench needs three positions: write position 0 through handle 0, open handle 1 under 0, write
  positions 2 and 4 through handle 1 and commit it. The fold then runs reverse and copies position
  0. Write position 0 through handle 0 once, k cycles after the commit, for every k from 0 until
  ``STATUS[24]`` falls, one run each. After ``STATUS[24]`` has fallen and the quarantine has
  drained, position 0 through handle 0 must return the second write's data and ``STATUS[10:0]``
  must read 917.

What the specification says
---------------------------

The block specification's sections Commit, Walk queue and Write pipeline now describe the fold
direction, the step waits, the walk end, the renames and the bypass of a command in the end cycle
as both models check them, the pending bit in stage 2 and the reverse fold's registered mark.
Three points are left:

- The section Commit says that a reverse fold moves queued writes that name the gone entry. The
  RTL renames none, because the walk end waits until no queued write names that entry, and the
  models follow the RTL.
- The section Walk queue ends a walk only when no step is in flight. The RTL also ends it in the
  cycle in which its last reverse step's mark lands, and the pipeline model does the same.
- The pipeline model does not cover the per-word lock with two write-back registers, nor the step
  register of each bank, so the testbench must cover walk steps and writes to different words of
  one bank back to back.
