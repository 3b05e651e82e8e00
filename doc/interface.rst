Interface specification
=======================

The scoreboard ``ncs`` answers neighbour-context queries for mode decision and takes its writes and
version commands. Everything that can be seen at its ports and registers is specified here, so that
the block can be verified from this page. The block is sized by the parameter ``VERSIONS`` (the
number of handles), which is 12 in this release.

Conventions
-----------

Every transfer port uses valid/ready. A transfer takes place in a ``clk`` cycle in which both
valid and ready are high at the rising edge that ends the cycle; we say the transfer is *accepted*
in that cycle. A valid must stay high, with its payload unchanged, until it is accepted. A ready
never depends combinationally on a valid or on any other input, except that every ready output is
forced low while its domain's reset input is asserted. The core's readies also stay low in the
first cycle after ``rst_n`` rises (see Resets).

Positions and handles
---------------------

A position names one 4x4 luma unit. Inside positions cover the CTU. Outside positions cover the
neighbours that the line buffer supplies or that the previous CTU left behind.

============  =====================================================  ======================
position      unit                                                   written by
============  =====================================================  ======================
0 to 255      inside unit at x = position mod 16, y = position / 16  write port
256 to 288    above row, x = position - 257 (x = -1 to 31)           line buffer in
289 to 304    left column, y = position - 289 (y = 0 to 15)          advance
305 to 511    illegal                                                nothing
============  =====================================================  ======================

A handle is a number from 0 to ``VERSIONS`` - 1. Handle 0 is the root: it is always open and
every other handle descends from it. Every open handle other than the root has a parent handle.
A handle's *view* of an inside unit is the data of the last write to that unit through the handle
itself, or else, recursively, its parent's view at that unit, or else zero words. A commit makes
the winner's writes part of its parent's view. Outside positions give the same data through every
open handle.

Each unit carries two 128-bit words, the mode word and the border word. The block stores them and
never interprets them.

Ports
-----

All signals are on ``clk`` except the register port, which is on ``reg_clk``.

=====================  ===  =====  ===================================================
port                   dir  width  meaning
=====================  ===  =====  ===================================================
``clk``                in   1      core clock, 800 MHz
``rst_n``              in   1      core reset, synchronous to ``clk``, active low
``qry_valid``          in   1      query request
``qry_ready``          out  1      query port can accept
``qry_pos``            in   9      position
``qry_ver``            in   5      handle
``rsp_valid``          out  1      response available
``rsp_ready``          in   1      response taken
``rsp_mode``           out  128    mode word of the queried unit
``rsp_border``         out  128    border word of the queried unit
``wr_valid``           in   1      write request
``wr_ready``           out  1      write port can accept
``wr_pos``             in   9      position (inside positions only)
``wr_ver``             in   5      handle
``wr_mode``            in   128    mode word
``wr_border``          in   128    border word
``cmt_valid``          in   1      version command
``cmt_ready``          out  1      command port can accept
``cmt_op``             in   2      0 open, 1 commit, 2 abort, 3 advance
``cmt_ver``            in   5      handle the command acts on
``cmt_parent``         in   5      parent handle (open only)
``lbi_valid``          in   1      above-row unit from the line buffer
``lbi_ready``          out  1      line-buffer input can accept
``lbi_x``              in   6      above-row index, 0 to 32 (x = ``lbi_x`` - 1)
``lbi_mode``           in   128    mode word
``lbi_border``         in   128    border word
``lbo_valid``          out  1      bottom-row unit to the line buffer
``lbo_ready``          in   1      line buffer takes it
``lbo_x``              out  4      x of the bottom-row unit, 0 to 15
``lbo_mode``           out  128    mode word
``lbo_border``         out  128    border word
``thru_in``            in   512    through-bus input (west edge)
``thru_out``           out  512    through-bus output (east edge)
``reg_clk``            in   1      register-port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``          in   1      register-port reset, synchronous to ``reg_clk``, active low
``reg_req``            in   1      register access request
``reg_we``             in   1      1 for a write, 0 for a read
``reg_addr``           in   16     byte address
``reg_wdata``          in   32     write data
``reg_ack``            out  1      access done, one ``reg_clk`` cycle
``reg_rdata``          out  32     read data, valid while ``reg_ack`` is high
``scan_en``            in   1      scan shift enable, 0 in functional mode
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
=====================  ===  =====  ===================================================

Query port
----------

A query names a position and a handle and returns the two words of that unit as the handle sees
it. Responses come back on the response port in the order in which the queries were accepted.
With ``rsp_ready`` held high, the response to a query accepted in cycle *t* is presented with
``rsp_valid`` high in cycle *t* + 6, whatever else the block is doing. The latency is never
shorter than six cycles. When ``rsp_ready`` is low, responses wait in the block and later ones
queue behind them. A response is then presented in cycle max(*t* + 6, *s* + 1), where *s* is the
cycle in which the previous response was taken.

``rsp_mode`` and ``rsp_border`` hold the last response while ``rsp_valid`` is low (zero words
before the first response after reset).

``qry_ready`` is high whenever the block can hold a response for every query in flight plus the
next one, so with ``rsp_ready`` high the port accepts one query every cycle. It is low for the
whole of an advance (see Advance). At any other time it is high in every cycle that follows 16
cycles in a row with ``rsp_ready`` high.

The response to a query accepted in cycle *t* reflects every write, line-buffer transfer and
command accepted before cycle *t* and none accepted in cycle *t* or later. A query and a write or
command accepted in the same cycle are therefore ordered query first.

================================================  =========================================
query                                             response
================================================  =========================================
inside position, handle open                      the handle's view of the unit
above-row position, handle open                   the unit last loaded for the current CTU,
                                                  or zero words if none was loaded
left-column position, handle open                 the previous CTU's right-column unit at
                                                  that row, or zero words before the first
                                                  advance after reset
handle not open, or ``qry_ver`` >= ``VERSIONS``   zero words, and error bit ``query``
position above 304                                zero words, and error bit ``query``
================================================  =========================================

Write port
----------

A write carries both words of one inside unit through one open handle. After it, the handle's
view of that unit is the written data, and the views of the handle's descendants that have not
written the unit follow it. The handle's parent and siblings do not see it until a commit.

The write port accepts at most one write every other cycle: ``wr_ready`` is low in the cycle after a
write is accepted. It is also low for the whole of an advance, while the block's write queue is
full, while fewer than four slots of the state pool are free, and while a write through the handle
of a waiting open (see Commit port) waits for that open, and at no other time. The queue can
fill while the query port is idle, when a write follows another to the same unit within a few cycles
(the unit's pointer word is locked from the first write's read to its write-back), meets a
background walk's accesses to its bank or, beside line-buffer loads, follows writes to other units
of its pointer-map bank. Two writes to one unit through one handle take effect in the
order of acceptance.

==============================================  ==========================================
write                                           outcome
==============================================  ==========================================
inside position, handle open                    stored as above
position above 255, handle not open, or
``wr_ver`` >= ``VERSIONS``                      dropped, and error bit ``write``
==============================================  ==========================================

Capacity. The state pool holds 920 slots for inside units. Every unit that a handle writes for the
first time, in its own version, takes one slot until the version is committed into its parent (which
frees the parent's older slot for that unit) or aborted (which frees all its slots), or until the
next advance. During a commit's background fold, a write through the parent to a unit that the
parent held before the commit also takes a slot of its own until the fold reaches that unit. A write
through a handle whose open took an aborted handle's entry (see Commit port) takes over the aborted
version's slot of that unit, instead of a new one, while the reclaim has not yet freed it. A write
that finds fewer than four free slots waits at the port with ``wr_ready`` low. The command port does
not depend on slots, so mode decision can always free slots with an abort. A search can keep 917
distinct units in flight, and the write of the 918th waits until a command frees slots.

Commit port
-----------

The commit port carries one version command per transfer. ``cmt_ready`` is a register that is
high when the command register is empty and no wait for an internal entry applies (see below), so
at most one command is accepted every other cycle. An open that waits for an entry holds the
command register until it takes effect.

===========  ============================================================================
``cmt_op``   command
===========  ============================================================================
0 open       create handle ``cmt_ver`` as a child of handle ``cmt_parent``. Legal when
             ``cmt_ver`` is not open and is neither 0 nor at least ``VERSIONS``, and
             ``cmt_parent`` is open. The new handle's view starts equal to its parent's.
1 commit     merge handle ``cmt_ver`` into its parent and close it. Legal when ``cmt_ver``
             is open and not 0, has no open child, and is its parent's only open child.
             ``cmt_parent`` is ignored. After it, the parent's view of every unit that the
             winner wrote is the winner's data.
2 abort      drop handle ``cmt_ver`` and everything written through it. Legal when
             ``cmt_ver`` is open and not 0 and has no open child. ``cmt_parent`` is ignored.
3 advance    close the CTU. ``cmt_ver`` and ``cmt_parent`` are ignored. See Advance below.
===========  ============================================================================

An illegal command is dropped and sets error bit ``open``, ``commit`` or ``abort`` after its
opcode. Commands take effect in order of acceptance, and a command accepted in cycle *t* is
seen by every query and write accepted after cycle *t*. A write accepted in the same cycle as a
command takes effect before it. For example, a write through handle 3 and the commit of handle 3
accepted together leave the written unit in the parent's view, and a write through handle 3
accepted one cycle after the commit of handle 3 is dropped as a write to a closed handle.

The block has ``VERSIONS`` + 1 internal entries for versions. An open takes an entry, and a
commit or an abort leaves a walk to finish in the background. Walks run one at a time, in order of
acceptance. A commit's entry returns when its fold ends. An aborted handle's entry can be taken by
an open as soon as its reclaim has started, so an open accepted two cycles after the abort takes it
when no walk runs ahead of the reclaim, and the reclaim then goes on beside the new handle. Commits,
aborts and the advance take no entry.

``cmt_ready`` waits for an entry only where, once the command in hand has taken effect, no entry
can be taken, some handle other than the root is closed, so that a legal open could follow, and no
fold is queued or running. It rises in the cycle after an entry can be taken again or a fold is
queued. While a fold is queued or running the port takes every command. An open that then finds
no entry waits inside the block until the first fold ends and frees one, and takes effect in the
cycle after that end. While it waits, ``cmt_ready`` is low, a query through the new handle sees the
parent's view, which is the new handle's view, and a write through the new handle accepted after
the open waits with ``wr_ready`` low and takes effect in the cycle after the open. This is the
one case in which a write waits for a command. Every other accepted open takes effect in the cycle
after its acceptance. The query port never waits for entries.

For example, with handles 0 to 11 open, an abort of 3 and a new open of 3 do not wait: the open
takes 3's old entry while its reclaim runs, and the spare entry stays free. While every handle is
open, no open can be legal, so ``cmt_ready`` does not wait for entries at all. With handles 0 to 11
open, the commit of 11, a new open of 11 and a second commit of 11 leave handle 11 closed with both
spare entries in folds. The port still takes the next command at once. An advance or a commit there
does not wait, and a third open of 11 waits inside the block until the first fold ends. A fold
takes about one cycle for each unit that it walks while queries use one pointer-map bank in every
cycle. A closed handle number can be opened again by the next command.

Advance
~~~~~~~

An advance ends the CTU. From the cycle after it is accepted until it is done, ``qry_ready``,
``wr_ready``, ``lbi_ready`` and ``cmt_ready`` are low, and all four rise together when it is
done. Queries accepted before it are answered normally. The
advance then reads the bottom row (y = 15) and the right column (x = 15) through handle 0, keeps
the bottom row for the line-buffer output and the right column as the next CTU's left column,
closes every handle but the root, clears the root's view of all inside units to zero, and makes
the above row loaded during the CTU the current one. The next above row starts empty.

An advance counts from its acceptance to the first cycle in which the ports are open again. It first
waits for the write input register, the write queue and the line-buffer input places to empty, and
for the bottom-row stream of the previous advance to end (see Line-buffer output). Apart from the
wait for the stream, an advance takes 42 to 77 cycles. The wait for the writes takes up to 21 of
them. It is longest when four writes to one unit, each the first write of that unit through its own
handle, are accepted just before the advance while queries keep the unit's pointer-map bank busy,
and two earlier writes of new units in that bank, the later one of the same unit through a fifth
handle, took the last two cycles that the queries left free in the bank. The reads and copies of the
bottom row and the right column then take 39 to 56 cycles, according to the pool banks that hold
those units. The specification (Advance) derives both figures and gives an input that takes 77
cycles. When the advance has to wait for the stream, the ports open at most 59 cycles after the
stream's last transfer.

Line-buffer input
-----------------

The line buffer loads the above row of the next CTU, one unit per transfer, while the current CTU
is being searched. ``lbi_x`` of 0 to 32 names the unit at x = ``lbi_x`` - 1 (position
256 + ``lbi_x``). Units can come in any order, and a unit loaded twice keeps the later data. A
unit that is not loaded before the advance reads as zero words during the next CTU.
``lbi_ready`` is low for the whole of an advance and in the cycle after each accepted transfer,
and high at every other time outside a core reset and the first cycle after it.
A transfer with ``lbi_x`` above 32 is dropped and sets error bit ``line``. A transfer accepted in
the same cycle as an advance is part of the row that this advance makes current.

Line-buffer output
------------------

After every advance the block sends the bottom row of the CTU that was just closed, as handle 0 saw
it at the advance, as 16 transfers in order of x (``lbo_x`` 0 to 15). ``lbo_valid`` and the payload
hold until ``lbo_ready`` is high, and the payload (``lbo_x``, ``lbo_mode`` and ``lbo_border``) holds
its last value while ``lbo_valid`` is low (zero after reset). The stream runs during the next CTU.
If it has not ended when the following advance is accepted, that advance waits for it.

Through-bus
-----------

``thru_out`` in cycle *t* + 2 equals ``thru_in`` in cycle *t*, in every cycle. The bus is not
reset and carries no handshake. It passes its data through both resets, and ``thru_out`` is
defined from the third ``clk`` cycle after power-up.

Register port
-------------

A register access starts when ``reg_req`` is high at a ``reg_clk`` edge while no access is in
progress. The master holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged until
``reg_ack`` is high, which it is for exactly one ``reg_clk`` cycle per access. ``reg_rdata`` is
valid in that cycle (zero for writes) and is zero in every other cycle. The master may present the
next access in the cycle after ``reg_ack``. An access takes four to six ``reg_clk`` cycles from
``reg_req`` to ``reg_ack``, because it crosses to ``clk`` and back through two-flop synchronisers,
and longer when it waits for the end of a core reset (see Resets).

Addresses are byte addresses of 32-bit registers. Addresses that the table does not list read as
zero and ignore writes, as do writes to read-only registers and bits that the table does not
list, which read as zero.

=========  =================  ======  =======  ================================================
address    name               access  reset    contents
=========  =================  ======  =======  ================================================
0x0000     ``ID``             RO      see      0x4E435300 + ``VERSIONS``
0x0004     ``STATUS``         RO      see      [10:0] free slots (920 after reset),
                                               [20:16] open handles (1 after reset and
                                               during an advance),
                                               [24] background walk busy, [25] advance busy
0x0008     ``ERROR``          RW1C    0        sticky error bits: [0] ``query``, [1] ``write``,
                                               [2] ``open``, [3] ``commit``, [4] ``abort``,
                                               [5] ``line``; writing 1 clears a bit
0x000C     ``CONTROL``        RW      1        [0] counters enabled; writing 1 to [1] clears
                                               all four counters ([1] reads 0)
0x0010     ``QUERIES``        RO      0        queries accepted
0x0014     ``WRITES``         RO      0        writes accepted
0x0018     ``COMMANDS``       RO      0        commands accepted, legal or not
0x001C     ``CTUS``           RO      0        advances completed
=========  =================  ======  =======  ================================================

The counters count while ``CONTROL[0]`` is 1 and wrap at 2^32. The registers all live in the
``clk`` domain. A read returns a value sampled during the access. When an event that sets an
error bit and a write of 1 that clears it fall in the same ``clk`` cycle, the bit ends set. When
a counter clear and a counted event fall in the same cycle, the counter ends at zero.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low for at least 2 ``clk``
cycles and ``reg_rst_n`` for at least 2 ``reg_clk`` cycles. At power-up, ``reg_rst_n`` must be
asserted before ``rst_n`` is released. After that the two can be asserted in any order, together
or alone, at any time.

``rst_n`` returns the core to its start: only handle 0 is open, every view is empty (zero words),
the above row, the left column and the bottom row are empty, no line-buffer output is pending,
920 slots are free, the error bits are clear, ``CONTROL`` is 1 and the counters are zero.
Queries, writes and commands in flight are discarded, and so are responses not yet taken:
``rsp_valid`` and ``lbo_valid`` are low from the first cycle of the reset. While ``rst_n`` is low,
``qry_ready``, ``wr_ready``, ``cmt_ready`` and ``lbi_ready`` are low (combinationally from
``rst_n``), so no transfer is accepted. The core's own reset ends one cycle after ``rst_n``
rises, so the four readies are also low in the first cycle after ``rst_n`` rises, and all four
are high in the second cycle. A transfer offered in the first cycle waits one cycle and is then
accepted. For example, with ``rst_n`` low in cycles 10 and 11, no transfer is accepted in cycles
10 to 12, and a query held valid from cycle 12 is accepted in cycle 13. A register access that
starts while ``rst_n`` is low waits, and completes after ``rst_n`` rises. Every access is performed
once. An access in progress when ``rst_n`` falls either completes during the reset, if the core
had already performed it, or waits and is performed after the reset. The core can still take an
access in the first ``clk`` cycle of the reset and perform it in the second, and the reset then
undoes a write. Its acknowledge crosses two synchroniser stages and the port's register, so
``reg_ack`` can rise as late as the fourth ``reg_clk`` edge after ``rst_n`` falls, or the fifth
where the first stage resolves late.

``reg_rst_n`` resets the register port's own side only. ``reg_ack`` is low while it is low, and an
access in progress is abandoned: a write in it may or may not take effect (the order is free), and
no acknowledge for it appears after the reset. The core ignores the register port while
``reg_rst_n`` is low and for two ``clk`` cycles after it rises, so a register changes only by an
access that the master presented, whichever reset ends first. The core keeps running, and its
registers keep their values. The first access after ``reg_rst_n`` rises starts normally, but its
acknowledge can come a few cycles later than usual while the core side finishes the abandoned
access.

Resources that requests can meet on
-----------------------------------

==============================================  =============================================
requests                                        outcome
==============================================  =============================================
query and write to one unit, same cycle         query first: it returns the old data
query and command, same cycle                   query first
write and command, same cycle                   write first
query after a write, any number of cycles       sees the write, with the fixed latency
two writes to one unit and handle               later one wins
write during a background fold or reclaim       takes effect as usual; the walk adapts
query during a commit's background fold         returns the committed data
query and queued write on one bank              query first: the write waits for as long as
                                                queries keep taking the bank, and later
                                                writes queue behind it
line-buffer load and query of the above row     the query reads the current row; the load
                                                goes to the next one
register write and core event on one bit        see Register port
register access and ``rst_n``                   the access waits for the end of the reset,
                                                unless the core has already taken it
two ``ERROR`` clears                            each clears what it names
==============================================  =============================================

A bank here is a pointer-map bank, chosen by ``{y[0], x[0]}`` of the unit, or a pool bank, the
one of the unit's slot, which the allocator hands out in turn. For example, with a query of unit
0 through the root in every cycle, writes of unit 2 (the same pointer-map bank) wait until the
queries stop, while writes of units in the other pointer-map banks whose slots lie in other pool
banks go in one every other cycle.
