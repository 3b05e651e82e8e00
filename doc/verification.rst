Verification
============

The block is verified at three levels: a self-checking testbench against a transaction-level
reference model, two Murphi models of the version protocol, and the sign-off command's function
checks (coverage and mutants). The testbench and the reference model were written from the
interface specification, apart from the RTL.

Testbench
---------

``tb/ncs_tb.sv`` drives every port and checks every response against ``tb/ncs_model.sv``, which
takes the transfers of each cycle in the specification's order (query, write, command). The bench
also checks the six-cycle latency, the ready rules, the hold rules of the payloads, the through-bus
in every cycle and ``reg_rdata`` outside an acknowledge. After every core reset it requires the
four readies, ``rsp_valid`` and ``lbo_valid`` low in the first cycle after ``rst_n`` rises and the
readies high in the second. Each run reads ``VERSIONS`` from the ``ID``
register and sizes its handle loops from it, so the bench serves every accepted value.
``scripts/run_bench.sh --versions N`` builds the bench with the design at ``VERSIONS`` = *N*.

================  ============================================================================
run               contents
================  ============================================================================
workload          three CTUs of a depth-first split search: 13,000 queries one per cycle, about
                  5,800 writes, the opens, commits, aborts and advances of the search and the
                  line-buffer streams; prints ``FIGURE ctu_cycles``, ``query_latency`` and
                  ``thru_latency``
ordering          same-cycle rules, queries 0 to 4 cycles after a write, commands 0 to 3 cycles
                  after a write, queries through a parent 0 to 10 cycles after a commit, two
                  queued writes to one unit, a write through the parent to the unit that a
                  reverse fold copies in every cycle until the walk is idle
nested            nested commits over three levels, abort after a child's commit, full nesting
                  with commit and reopen, writes during folds, both fold directions, folds and a
                  reclaim of slots at bank addresses of 128 and above beside a nearly full pool,
                  and the reopen cases below with every entry in use, among them a CTU of 13,000
                  queries one per cycle with every handle open and three pairs of reopens, run
                  once without and once with writes through the reopened handles, each of which
                  must end within 13,071 cycles
backpressure      ``rsp_ready`` low for 1 to 40 cycles under full traffic, ``lbo_ready`` bursts,
                  gaps on ``lbi_valid``
advance           advance with folds and reclaims pending, transfers during and after it, an
                  advance that waits for the bottom-row stream, back-to-back advances, an
                  advance with three slots free and a write held at the port
errors            every error case of the interface specification and the ``ERROR`` clears
capacity          a full pool: ``wr_ready`` held with three slots free, the abort that frees it
registers         the register map, reset values, unlisted addresses, counters
resets            each reset alone in mid-traffic, a transfer on every core port offered in the
                  first cycle after a core reset and accepted in the second, a register access
                  in the first cycle after a register-port reset, both resets at two cycles from
                  a random state, resets in every ``reg_clk`` cycle of an access
power_up          the register port's request state deposited as a write of 0 to ``CONTROL`` at
                  time zero, ``rst_n`` released 35 cycles before the first ``reg_clk`` edge,
                  traffic while ``reg_rst_n`` stays low, then the register map's reset values and
                  exact counts; runs only in ``make bench``, whose build binds
                  ``tb/ncs_tb_start_state.sv`` into the design
random (2 seeds)  legal and illegal traffic with back-pressure and occasional resets
reopen_ctu        a CTU of 13,000 queries with an abort and a reopen late in it, run twice,
(2 runs)          and the same with nested handles (``reopen_ctu_nested``), see Cycle budget
                  runs
reopen_reclaim    writes through a handle whose open took an aborted handle's entry, and the
                  free-slot count after each, see Entry reuse
================  ============================================================================

In the first cycle with ``lbi_ready`` high after an advance the bench requires ``wr_ready`` and
``cmt_ready`` high, and ``cmt_ready`` must be low from the cycle after the advance's acceptance
until then.

Ready rules and entries
~~~~~~~~~~~~~~~~~~~~~~~

The block has ``VERSIONS`` + 1 entries. An open takes one, a commit's entry returns when its fold
ends, and an aborted handle's entry can be taken again as soon as its reclaim starts. A reopened
handle and the reclaim still running on its entry therefore hold one entry between them.
Outside an advance and the cycle after an accepted command, ``cmt_ready`` may be low only while an
open waits inside the block, or while some handle other than the root is closed, no entry can be
taken and no fold is queued or running. With every handle open and no open waiting it is never
low. The bench takes an open as possibly waiting when a fold is listed and the entries that can be
held, counted as below, leave none free. Writes through that handle are kept from the model until
``cmt_ready`` rises, the cycle in which they take effect, and ``wr_ready`` may be low until then.
Any other write through a new handle is an ordinary write from the cycle after its open. A fold is
taken as still queued or running from its commit until two cycles after it, plus one cycle for
each unit of the smaller of its two rows when no walk was listed ahead of it, since a walk issues
at most one step a cycle. A low ``cmt_ready`` for entries in that time fails the run.

The bench cannot see a walk start or end, so it follows the walks from the ports. It keeps the
walks of the legal commits and aborts in a list, oldest first, because one walk runs at a time and
they end in order. A listed fold holds an entry. A listed reclaim holds one only until it starts,
and only the walk at the head of the list is known to have started, two cycles after its abort
when no walk was listed ahead of it, three cycles after the walk before it left the list, or at
once when ``cmt_ready`` proves it. So the entries held are at most the open handles, the listed
folds and the listed reclaims other than a started head. When ``cmt_ready`` is high while a handle
other than the root is closed, an entry could be taken. The walk that runs must then be one whose
count of held entries leaves one free, so every walk ahead of the first such walk in the list has
ended and leaves it. A walk also leaves the list when its bound runs out. The bound is 40 cycles
plus 6 for every unit of the rows that the walk can read (the aborted handle's units, or the
winner's and the parent's for a fold), counted from the end of the walk before it. It grows by one
cycle for every cycle within 4 cycles of an accepted query or 12 of a line-buffer transfer,
because those can take the walk's banks, and by 4 for every accepted write. The list also holds
the slots that each walk frees, which count as free 10 cycles after the walk leaves it, and one
slot for every write that the model takes as an overwrite while a walk is listed, because such a
write can take a slot of its own until a fold reaches its unit. A write that takes over a slot
of an aborted version is counted by the model as a new slot while its reclaim still lists the old
one, which makes the count of free slots lower than the block's, never higher.

The write queue is followed the same way. A write counts as queued until 6 cycles after its
acceptance and 2 after the write before it, 8 more behind a queued write of its own unit (the
pointer word stays locked) and 2 more while a fold is listed. Cycles near queries and line-buffer
transfers move these bounds too.

In every run the bench then requires:

- ``qry_ready`` high whenever ``rsp_ready`` has been high for 16 cycles and no advance is running
- ``cmt_ready`` high, outside an advance and the cycle after an accepted command, while every
  handle is open or while the open handles, the listed folds and the listed reclaims that may not
  have started hold at most ``VERSIONS`` entries
- ``wr_ready`` low only in the cycle after an accepted write, during an advance, while four
  writes can be queued, or while fewer than five slots can be free by the model's count less the
  slots that the listed walks hold

We checked these bounds against the block's own walk count, write-queue count and free-slot count
with a scratch copy of the bench that read them from inside the design, in the runs of
``scripts/run_bench.sh`` and in ``backpressure``, ``resets`` and ``random`` with seeds 1 to 10. No
bound was crossed. That check was made while a reclaim still held its entry to its end. The start
of a reclaim, which the present rule adds, has not been checked against the design in that way,
and its bound rests on the interface specification's open two cycles after the abort. The runs of
``scripts/run_bench.sh``, ``random`` with seeds 3 to 10, and ``backpressure``, ``resets``,
``nested`` and ``reopen_reclaim`` with seeds 1, 2 and 5 pass with it. The rules are sound but
loose. Under a steady query stream every accepted write
stays counted as queued, so the ``wr_ready`` rule then catches a port that stops before four
writes have gone in, but not one that only slows. A walk's bound is several times its real length
(a reclaim of 71 units runs 72 cycles against a bound of at least 466), so ``cmt_ready`` may stay
low that long after a walk has ended, and the list mostly shrinks when ``cmt_ready`` is seen high.
The summary line of each run counts the cycles in which each rule left no reason for a low ready:

================  ===============  ======================  =======================
run               cycles (about)   ``wr_ready`` held high  ``cmt_ready`` held high
================  ===============  ======================  =======================
workload          40,000           571                     35,747
nested            130,000          68,992                  120,286
random, seed 1    25,600           207                     20,819
================  ===============  ======================  =======================

On a scratch copy with the RTL of commit c5e6232, whose ``cmt_ready`` stayed low while no entry
was free, the nested run fails at cycle 14,791 (``cmt_ready low with every handle open``) and the
workload run at cycle 7,535 (``cmt_ready low with at most 12 of 13 entries held``), where five
listed walks include reclaims that must have started. With ``cmt_ready`` high during an advance,
or low in the cycle after one, the advance run fails at its first advance.

Reopens with every entry in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases of the nested run check the rule at exact cycles. Every handle is open under the root,
so only one entry is spare. A handle that is aborted and opened again takes its old entry while the
reclaim runs, and no command waits, because every handle is open. The cases require that the
abort does not wait and that the open is accepted two cycles after its abort. A commit, a new open
and a second commit of one handle within one fold leave a handle closed and both spare entries in
folds. The port still takes every command then, and only a further open of that handle waits,
inside the block.

==========================  ================================================================
case                        requirement
==========================  ================================================================
write after a reopen        handle 1, with 200 units, is aborted and opened again two cycles
                            later, and the abort of handle 2 must not wait; handle 2's entry
                            stays held behind handle 1's reclaim, so its reopen takes the spare
                            entry and every entry is held; then writes through handle 3 and one
                            through the reopened handle 2, 0 to 24 cycles after its open, are
                            each accepted when offered (at 0 together with the open, so the
                            write is dropped as a write to a closed handle)
CTU with reopens            the query-stream CTU above, in which every open must be accepted two
                            cycles after its abort and no abort may wait, with a write through
                            the first reopened handle 3 cycles after its open and through the
                            second 2, 9 and 24 cycles after its open, each accepted when
                            offered, and the CTU within 13,071 cycles
write rate                  after a reopen, 32 writes through other handles, alone, with one
                            through the reopened handle among them, and with one behind a
                            dropped write to an outside position, all one every other cycle
reopen behind a fold        the deepest handle of a full chain is committed, opened again,
                            committed again and opened again; the four commands must be
                            accepted two cycles apart, and the last open, which waits inside
                            the block for the first fold, must take effect within 40 cycles for
                            a 200-unit winner into a 2-unit parent and for a 2-unit winner into
                            a 202-unit parent
writes through the          handle 2, with the 64 units of pointer-map bank 0, is aborted and
reopened handle             opened again under handle 3, then handle 5 (under handle 4) is
                            committed, opened again, committed again and opened a third time,
                            each two cycles after the command before; the third open waits
                            inside the block and ``cmt_ready`` stays low until the empty fold of
                            handle 5, which runs behind handle 2's reclaim, ends, and it must
                            rise at the same offset from the reopen as in a trial with no write,
                            or one cycle later, in trials with a write offered 0, 1 and 2 cycles
                            after the open, two writes of one unit 4 cycles apart, and the
                            second of them offered from 2 cycles before that rise to 1 cycle
                            after it; every write is accepted when offered, ``wr_ready`` is high
                            in every cycle that follows no accepted write, and queries through
                            the handle and its parent in every cycle return the later write
commit behind the writes    a commit of the reopened handle, offered behind two writes through
                            it and the commands on handle 5, is accepted when ``cmt_ready``
                            rises, and the parent then sees both writes with no write error
write rate across reopens   see below
waiting open                every handle is open under the root but the deepest, which is under
                            the one above it, each of the two with 48 units; the deepest is
                            committed, opened again and committed again, handle 1 is aborted,
                            and the deepest is opened once more; the five commands must be
                            accepted two cycles apart, the last open must wait at least three
                            cycles, a write through its handle offered in the cycle after it
                            must be accepted then with ``wr_ready`` low in every cycle of the
                            wait, and a second write in the cycle after ``cmt_ready`` rises;
                            a query through the handle in every cycle must return the parent's
                            data up to the rise and the write from then on; then a commit,
                            reopen, second commit and advance while the first fold runs must be
                            accepted two cycles apart
==========================  ================================================================

The last case reproduces the fault of an earlier design, in which an open that found no entry
waited in the block and writes through its handle were parked beside the write pipeline. After a
core reset, handles 1 to 11 are opened under the root one every other cycle, and every handle *h*
writes the 71 units (7 *i* + 13 *h*) mod 256, 852 slots in all. In the first part handles 3 and 4
are aborted and reopened at the first cycles that ``cmt_ready`` allows, handle 4 writes units 11
and 48 from the cycle after its open, and the root then rewrites its own units back to back. In
the second part handles 7 and 8 are aborted and reopened, handle 8 writes units 33 and 70, and the
root queries unit 1 in every cycle for 1,500 cycles while it rewrites its units outside pointer-map
bank 1. The queries start three cycles after the write of unit 33. That unit is in bank 1 as well,
so queries started with it would hold it at the head of the write queue, and the root's writes
would queue behind it, as the interface specification allows. The four commands of each part must
be accepted every other cycle, the write port must take a write every other cycle from the cycle
after the open of handle 4 or 8 until the last write or query, with ``wr_ready`` high in every
cycle that follows no accepted write, and the query port must take a query in every cycle. The
case prints how long ``cmt_ready`` was low before each command.

With ``scripts/run_bench.sh`` on the RTL of commit 821f5ae, all runs pass. No abort or reopen of
these cases waits, the writes run one every other cycle throughout, and the query-stream CTU takes
13,042 cycles with and without writes. The reopen behind a fold waits 3 cycles inside the block in
both directions. In the reopen trials ``cmt_ready`` rises 73 cycles after the reopen of handle 2,
with or without writes. The waiting open waits 85 cycles, with ``wr_ready`` low in the 83 cycles
between the first write's acceptance and the rise. The workload run gives ``FIGURE ctu_cycles
13047``.

Entry reuse
~~~~~~~~~~~

The ``reopen_reclaim`` run covers writes through a handle whose open took an aborted handle's
entry (interface specification, Write port, Capacity). Every handle is open under the root except
handle 11, which is under handle 10, and handle 3 holds the 66 units (7 *i* + 39) mod 256, which
fall in all four pointer-map banks. Handle 3 is aborted and opened again two cycles later, and
queries through handle 3 and the root follow in every cycle. In most trials handle 11 is then
committed, opened again, committed again and opened a third time. The port takes the four commands
two cycles apart, and the third open waits inside the block, so that ``cmt_ready`` rises only after
the reclaim and the empty fold behind it have ended, which dates the reclaim's end at the ports.
The trials
write through handle 3 both units of the aborted version and units that it did not hold:

- four writes at offsets 1 to 7 from the reopen and four around the middle of the reclaim
- the same with one more held unit and a second write of a taken-over unit, in 12 trials that
  move them from 24 cycles before the rise of the trial above to 2 cycles after it
- all 66 held units again, one every other cycle from the cycle after the reopen
- four writes, then a second abort of handle 3 12 cycles after the reopen or half-way through the
  reclaim, then a new open of handle 3 and 8 writes through it

Every response is checked against the model. After each trial the block is left idle, and
``STATUS`` must read the model's count of free slots, first with handle 3 open and again after its
abort, so that a slot freed twice or never shows as a wrong count.

On the RTL of commit 821f5ae the run passes. With no write, ``cmt_ready`` rises 103 cycles after
the reopen, and 90 to 98 cycles after it in the trials with writes, which shows the takeovers
shortening the reclaim. The sweep puts the extra held unit 26 to 1 cycles before that rise. Made
with a scratch copy of the RTL in which a taken-over unit stays in the reclaim's pending row, the
run fails at cycle 4,015, where ``STATUS`` reads 891 free slots against the model's 888, and the
allocator's assertion stops the run soon after. The nested run passes with that change, since its
writes through reused entries never hit a unit of the aborted version.

``reopen_queued`` covers a reopen into a reclaim's entry while a write of the aborted version still
waits in the write queue. With the root writing unit 0 and querying it in every cycle from cycle 54
to 69, so that writes to unit 66 in the same pointer-map bank stay queued, handle 2 (under 1) writes
unit 66 together with its abort in cycle 66, and handle 1 writes unit 66 together with a new open of
2 under 1 in cycle 68. The query of unit 66 through 2 in cycle 70 must return handle 1's write. A
second case writes unit 71 through handle 10, aborts 10, writes unit 71 through 8 and opens 10 under
8, each one cycle after the one before, and queries unit 71 through 10 two cycles after the open.
On the RTL of commit fd36ccc both cases fail, and each query returns the data that the root wrote
to its busy unit (mode ``aaaa...``) in place of the parent's write (``1111...``). On the RTL of
commit 821f5ae both return the parent's write.

On the RTL of commit 821f5ae, ``nested``, ``reopen_reclaim``, ``workload`` (13,048 cycles) and
the three ``refold_ctu`` runs also pass at ``VERSIONS`` = 24 (``scripts/run_bench.sh --versions
24``). The present bench on the RTL of commit fd36ccc, whose command port waited for a fold, fails
``nested`` on the new check ("cmt_ready low while the fold of the commit accepted in cycle 30020 is
still queued or running"), and ``advance`` and the three refold runs at 13,113 cycles.

Not covered: a reset while every entry is in use (the random and resets runs fill the entries only
by chance), the exact cycle in which a walk starts or ends, which the ports do not show, and a write
port that slows under a steady query stream. Which unit a takeover hits before the reclaim frees it
is not seen either, so the reuse trials cover both outcomes without telling them apart. Of the runs,
only those named above have been made at ``VERSIONS`` = 24. The bench allows ``cmt_ready`` low for
as long as an open that it takes as possibly waiting is in the command register, so an open that
waited with an entry free would pass unless its writes or queries showed it. No run on the present
RTL holds ``cmt_ready`` low for entries, so there the retiring of walks by a low ``cmt_ready`` is
not exercised.

The register crossing has a bench of its own, ``tb/ncs_regs_tb.sv``, which drives ``ncs_regs``
alone, because it must move the phase of ``reg_clk`` against ``clk`` and watch the read-data
register behind ``core_rdata``. Each point writes 0 to ``CONTROL``, reads it back, and holds
``rst_n`` low for two cycles from the first ``clk`` edge at least 17.5 ns after the read's
acknowledge rose, or up to seven cycles later. We take the acknowledge that the port completes on
from the level that its first synchroniser stage sampled, and fail the point if the read data is
loaded or changes after that acknowledge rose and less than 1,250 ps after the port's capture
edge. The sweep runs 400 points: ``reg_clk`` phases every 25 ps over a ``clk`` period, each with
the eight reset starts. ``scripts/run_bench.sh`` builds it and runs it as ``regs_crossing``.
Sign-off's bench command runs only the runs of ``ncs_tb`` listed in ``design.json``, so it does
not run this one.

The design review table names the run that covers each finding. On commit cbd48d1 all eleven runs
pass and the workload closes a CTU in 13,052 cycles, with a query latency of 6 cycles and the
through-bus in 2 (run F2, CI's ``signoff run --only lock,design,bench,coverage,mutants`` in a fresh
clone).

Cycle budget runs
~~~~~~~~~~~~~~~~~

Seven runs of ``ncs_tb`` measure CTUs and advances against the cycle budget of the specification
(Cycle budget per CTU). The three reopen runs and the three refold runs pass and are part of the
default list of ``scripts/run_bench.sh``, as are ``reopen_reclaim`` and ``reopen_queued``.
Sign-off's bench takes twelve runs at most, which ``design.json`` already lists, so these run in the
project's own bench only (``make bench``, and CI's own bench step), and coverage and mutants do not
count them. The ``advance`` run, which sign-off's bench does take, ends with the CTU of
``refold_ctu`` and fails above 13,071 cycles as well. ``advance_longest`` is a search that misses
the budget, so it stays out of both lists and runs with ``--misses``, or by itself with
``test=advance_longest``. Every response is checked against the model as in the other runs.

``reopen_ctu`` opens handles 1 to 11 under the root after the start-up reset, and every handle *h*
writes the 71 units (7 *i* + 13 *h*) mod 256. After 100 idle cycles, queries run one per cycle at
random inside units through random open handles, 13,000 in all, with ``rsp_ready`` high and no
line-buffer traffic. From the cycle after the 12,990th query is accepted, an abort of handle 9 and a
new open of handle 9 are offered, each until accepted. The open takes 9's old entry while its
reclaim runs, and no command waits, because every handle is open. The advance is offered from the
cycle after the last query, and the first query of the next CTU from the cycle after the advance is
accepted. The CTU runs from its first query to that query, and the run fails above 13,071 cycles.
``+reopen_after=N`` moves the abort and the open behind the *N*\ th query.

``reopen_ctu_nested`` nests handles 1 to 11, each opened under the one before, with the same writes.
After the 12,960th query, handle 11 is aborted and opened again under handle 10, and handles 11, 10,
..., 1 are committed in that order, each at the first cycle that ``cmt_ready`` allows. The advance
follows the last query and the last commit.

``refold_ctu`` is built as ``reopen_ctu``, but with handle 11 under handle 10. After the 12,990th
query handle 11 is committed, opened again under handle 10 and committed again. The second commit
leaves handle 11 closed and both spare entries in folds, and the first fold walks 71 units in
pointer-map cycles that the queries leave free. The advance must still be accepted with the last
query. With ``+refold=abort`` the commands are the commit of 11, the abort of 10 and a new open of
10 under 9, and with ``+chain`` every handle is opened under the one before. ``+reopen_after=N``
moves the commands behind the *N*\ th query.

``advance_longest`` searches for the longest advance. Handles 1 to 3 are open under the root, and the
root holds the bottom row and the right column. Writes to one unit through handles 0 to 3 go in one
every other cycle, the last 0 to 3 cycles before the advance, while a query of another unit of the
same pointer-map bank is accepted in every cycle up to the advance, which is accepted with the last
one. The allocator hands out slots in turn over the pool banks, so the order of the root's writes
places each edge unit in a chosen bank. A trial measures the advance from its acceptance to the
acceptance of a query offered from the next cycle. The run tries 320 fixed bank patterns (k + s,
s - k, s and k / 2 + s mod 4 for the k-th read) with five write units and four lead times, then 200
random inputs, then a local search of 800 steps from the longest, which moves one to three edge units
to another bank or leaves them unwritten, or changes the write unit, the lead, the bank of the new
slots or the query unit. ``+advance_random`` and ``+advance_climb`` set the counts, and
``+advance_verbose`` prints every trial. The run fails when an advance takes more than 72 cycles,
which is what an advance accepted with the 13,000th query may take.

A trial can also hold two write-backs. Handle 4 is then open too, and a new unit of the same
pointer-map bank through the root and the write unit through handle 4 are written just before the
four writes. Two queries of another bank leave the bank free for their pointer-map reads, and the
queries after them keep both write-backs waiting until the advance. These trials leave the query
unit unwritten, since its pool reads could keep the two writes in the write queue and stop the
port. The random inputs and the local search choose this too. The run starts with the longest
case that the specification derives (see Advance there): the edge units by pool bank
``----22221111122222-222221111122``, four writes to unit 0 with the last one in the advance's
cycle, and two write-backs held.

With the RTL of commit 821f5ae (seed 1):

=====================================  =======  ====================================================
run                                    cycles   events (cycle offsets from the CTU's first query)
=====================================  =======  ====================================================
``reopen_ctu``                         13,044   abort at 12,990, open at 12,992, no wait, advance at
                                                13,000 with the last query, next query 44 cycles
                                                after it
``reopen_ctu +reopen_after=12960``     13,044   as above, abort at 12,960
``reopen_ctu_nested``                  13,049   abort at 12,960, open at 12,962, commits of 11 to 1
                                                from 12,964 to 12,984 every other cycle, advance at
                                                13,000, next query 49 cycles after it
``refold_ctu``                         13,044   commit at 12,990, open at 12,992, commit at 12,994,
                                                no wait, advance at 13,000, next query 44 cycles
                                                after it
``refold_ctu +refold=abort``           13,044   commit of 11, abort of 10, open of 10 at the same
                                                offsets, advance at 13,000
``refold_ctu +chain``                  13,044   as ``refold_ctu``
``advance_longest``                    77       fails, 387 of 1,321 trials take 77 cycles and
                                                665 take more than 72
=====================================  =======  ====================================================

The three refold runs take 13,043 cycles at ``VERSIONS`` = 24, with 35 units for each handle. With
the RTL of commit 8356dc9, where the command port waited for a fold, ``refold_ctu`` took 13,113
cycles, its advance accepted at 13,069 after 73 cycles of ``cmt_ready`` low.

``advance_longest``'s first trial, the derived case, takes 77 cycles, the bound that the
specification derives, and no trial takes longer. Without held write-backs the longest advance is
74 cycles, and the search alone, before it had held write-backs, found at most 71. On every trial
whose write unit is not an edge unit, the advance takes the specification's cycle model of the
queries and copies plus 18 cycles of drain, or 21 with held write-backs.

Mutants and coverage
--------------------

``signoff run --only bench,coverage,mutants`` on the bench of commit 1886573 and the RTL at
``VERSIONS`` = 12 catches 28 of 30 mutants over all modules and 18 of 20 in control logic, and
coverage passes. Mutants that survived one of the draws, and why:

- ``ncs_allocator``: the ready slot of a bank refreshed in every cycle (condition stuck at 1).
  Its only effect is that, once per CTU at most, a write taken with exactly one free slot in every
  bank goes to a spare reserved slot, whose data reads back correctly. No port shows it. The
  allocator's own assertion catches it, but mutants run without assertions.
- ``ncs_pointer_map``, the tag index of the second write-back register: it is overwritten only
  while the register is not valid, so no port shows it.
- ``ncs_commit``, a bit of the row counts that choose the fold direction: it moves the choice by
  one unit, which costs one walk step at most.
- ``ncs_pointer_map``, bit 7 of the source field in bank 3, which drops that bit when the walk
  reads the field of entry 0 or 1. This was a real weakness, because no run folded or reclaimed a
  slot at bank address 128 or above from those entries. The nested run now has such a case. Three
  handles first fill 768 slots, and then a winner's entry is folded into the root, the root's entry
  is folded the other way round into a larger winner, and an aborted handle is reclaimed beside
  the filled pool while a new handle takes the freed slots at once. With the mutant made by hand
  and assertions switched off, each of the three parts fails on its own at the ports (the first
  at cycle 59,827 of the nested run, a query of position 145 through handle 0), while the eleven
  runs of the earlier bench all pass with it.

With that case in the bench and the RTL whose core takes its reset from a register behind
``rst_n``, ``signoff run --only design,bench,coverage,mutants`` catches 29 of 30 mutants over all
modules and 18 of 20 in control logic. The bank 3 mutant is caught by the nested run, and the three
survivors are of the first three kinds above. Coverage reaches 916 of 917 lines and 418 of 419
branches, and only the default arm of the walk state machine in ``ncs_commit`` is never reached.
That run was made on the RTL of commit cc2a70f, before the late reverse-fold mark.

The bypass that lets a write's bit test see a reverse fold's mark before it lands in the row
(``ncs_version_table``, the specification's Walk queue) is covered by a case of the ordering run.
The root writes position 0, handle 1 is opened under it, writes positions 2 and 4 and is committed,
so the fold walks the root's row the other way round and copies position 0 into the winner's
entry. Position 0 is then written once more through the root, k cycles after the commit, from a
fresh CTU for each k. The sweep goes on until a write is accepted after a ``STATUS`` read, started
after the commit, has shown bit 24 low, which covers k = 0 to 47 in the ordering run. Once the walk
and the quarantine have drained, every point requires ``STATUS[10:0]`` to read 917 (920 less the
slots of positions 0, 2 and 4) and position 0 through the root to return the second write's data.

With the bypass removed by hand (the mark term dropped from the write's bit test in a scratch copy
of ``ncs_version_table.sv``), the ordering run fails at the write accepted 7 cycles after the
commit. ``STATUS`` then reads 0x00010394, that is 916 free slots, while every response is still
right, so the slot of the first write is lost. The other ten runs still pass with that change.
On the unmodified RTL all eleven runs pass with the case in place (``scripts/run_bench.sh``).

Run F2 (commit cbd48d1, with this case and the late mark) gives the same mutant figures: 29 of 30
over all modules (96.7%) and 18 of 20 in control logic (90%), with the same three survivors.
Coverage is 99.9% of lines and 99.8% of branches.

Run F3 is on the RTL with the walk-step, owner, count and direction registers of the specification's
Pointer-map bank controller (``signoff run --only lock,design,bench,coverage,mutants``). The bench
passes 15 of 15, coverage reaches 953 of 954 lines and 416 of 417 branches (again only the walk
state machine's default arm is missed), and mutants are caught 28 of 30 over all modules (2 others
proved equivalent) and 18 of 20 in control logic (1 other proved equivalent). Its draw differs
from F2's, since the RTL changed. The survivors:

- ``ncs_population_count`` in the pending row's counter, bit 0 of a sum stuck at 0: the third
  kind above, a row count that moves the fold direction's choice.
- ``ncs_commit``, the reset of the gone entry's one-hot register (``gone_select``) stuck off.
  The register is loaded at every walk's start before the walk uses it, and only the step state
  reads it, so no port can show the mutant; the simulation assertion that ties it to the binary
  register catches it, but mutants run without assertions. No test was added for it.
- ``ncs_pointer_map``, the tag index loaded by every cycle that has no write candidate: the
  second kind above, read only for a write's return.
- ``ncs_allocator``, the ready slot refreshed in every cycle: the first kind above.

The changes keep every cycle at the ports. A scratch copy of the bench that prints every output
port in every cycle gave identical values on the RTL before and after them for 47 runs (the
seven fixed runs, ``backpressure`` and ``resets`` with seeds 1 to 8, ``random`` with seeds 1 to
24); the copy is not part of the repository, and the record of run N1 says how it was run.

Run F4 is on the RTL with the walk's row select decoded from registers and the query's unit decode,
bank claims and forwarding compare formed ahead of their late selects (the record of run W2), with
the same command. The bench passes 16 of 16, coverage is 99.9% of lines and 99.8% of branches, and
mutants are caught 28 of 30 over all modules (2 others proved equivalent) and 18 of 20 in control
logic (1 other proved equivalent). The four survivors are of the four kinds listed for F3
(population count, ``gone_select``'s reset, the write-back tag index and the allocator's ready
slot).

Run F5 is on the RTL with the version table's merge row, the registered mark compare and the fold
end's remap applied last (the record of runs W3 to W5), with the same command at one thread. The
bench passes 16 of 16, coverage is 99.9% of lines and 99.8% of branches, and mutants are caught 27
of 30 over all modules (2 others proved equivalent) and 18 of 20 in control logic (1 other proved
equivalent). Four survivors are of the kinds above. The fifth is new:

- ``ncs_version_table``, the term that moves an opened entry's parent to the survivor when the
  parent handle's top is the gone entry (``opened && open_moves``), stuck at 0. Without it the
  opened entry's parent is the gone entry, and the fold's end then moves that reference to the
  survivor anyway, since an entry being opened is free and never the fold's survivor. So no port
  can show the mutant in a reachable state, but the command did not prove it equivalent. No test
  was added for it, because we found no input sequence that could catch it.

Run F6 is on the RTL whose write stage 1 takes its top entry and open flag from registers loaded
a cycle early (the record of runs W6 and W7), with the same command at three threads. The bench
passes 16 of 16, coverage is 99.9% of lines and 99.8% of branches, and mutants are caught 27 of 30
over all modules (2 others proved equivalent) and 18 of 20 in control logic (1 other proved
equivalent). The five survivors are the five of F5.

CI's function step on commit 2b3b95a (the RTL of commit 8356dc9, with an open's reuse of a
reclaimed entry) passes the bench's 16 items and coverage, and catches 27 of 30 mutants over all
modules (2 others proved equivalent) and 18 of 20 in control logic (1 other proved equivalent).
The five survivors are again the five of F5: the pending row's counter, the opened entry's parent
move, the gone entry's reset, the write-back register's tag index and the allocator's ready slot.
An opened entry can now also be the entry of the running reclaim, which is still never a fold's
survivor, so the parent-move mutant stays unreachable at the ports. One drawn mutant lies in the new
command-port rule (``handle_left`` inverted, caught by ``backpressure``), and none in the reuse
of the entry or the takeover of its slots. Those are checked by ``reopen_reclaim``, outside the
mutant run, and for their data by ``workload`` and ``nested``.

Protocol models
---------------

The protocol model document describes the two Murphi models, their cuts and their runs. Both run
the design as built (the RTL's fold direction and walk end) without a counterexample, and every
fix, switched off, gives its own counterexample in ``models/run.sh --faults``. The pipeline model
leaves out the per-word lock and the second write-back register of the pointer map, so those rest
on the testbench alone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - bad input that it rejects
   * - ``scripts/lint.sh``
     - Verilator lint and Yosys elaboration
     - ``tests/cases/lint_unused_signal``, ``tests/cases/lint_multiple_drivers``
   * - ``scripts/sim_four_state.sh``
     - Icarus run in which no control output is unknown after reset
     - ``tests/cases/four_state_request_no_reset``
   * - ``make check-floorplan``
     - utilisation, keep-outs, pin sides, macro orientation, chains and routing layers of the
       placed database
     - ``tests/cases/check_floorplan_bad``
   * - ``models/run.sh``
     - the Murphi models
     - ``models/run.sh --faults``

Not run yet: the scan shift simulation through every chain, the clock-slew and clock-layer
measurements and the IR-drop figures, which all need the routed database.
