Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported the faults that they
could show, each with its failing case. A second reading of the plan later added cases S1 to S6.
The plan was changed as the fix column says, and the specification and the interface
specification describe the design after those changes.

The last column names the testbench run (``+test=NAME``), the protocol model or the flow step
that covers each case. The protocol models are described in the protocol model document.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A commit or abort overtakes writes in flight. A loser's last write to unit 51 sets its bit
       three cycles after acceptance, but an abort one cycle later has already cleared the row, so
       the slot leaks and the entry's next owner sees unit 51.
     - high
     - Every write sets its bit in its stage 1, one cycle after acceptance, so a command, which
       takes effect one cycle after its own acceptance, always comes after every earlier write.
       A walk of an entry pauses while a write to it still has to update its pointer word.
     - ``ordering`` (commit and abort in each of the three cycles after a write to the same
       handle); pipeline model
   * - R2
     - A nested commit during a fold maps the grandparent handle wrong: handle 1 either misses
       handle 4's entry or keeps pointing at it after it is freed.
     - high
     - Handles are decoupled from entries. One walk queue in commit order. At the end of each
       fold, every handle top and entry parent that named the folded entry moves to the lower
       entry.
     - ``nested`` (back-to-back commits up three levels with queries through each handle every
       cycle); message model
   * - R3
     - An abort of a version with a fold into it still running leaks slots, because the abort
       either ends the fold early or clears the base row before the fold writes into it.
     - high
     - An abort closes the handle at once and queues a reclaim behind the folds into its base
       entry.
     - ``nested`` (abort one to eight cycles after a child's commit, then the free-slot count
       in ``STATUS``); message model
   * - R4
     - An open with every entry busy during a fold: with 16 handles open, handle 15 commits and
       is reopened at once while its only entry is still being folded.
     - high
     - ``VERSIONS`` + 1 entries on a free list. An open takes a free entry or the entry of a
       running reclaim. Only an open that finds both spare entries in folds waits, inside the
       block (see R8).
     - ``nested`` (full nesting, commit and immediate reopen); ``reopen_reclaim`` (writes
       through a handle reopened into its reclaimed entry, then the free-slot count)
   * - R5
     - The advance waits for the last fold into the root, whose 512 pointer-map accesses push
       the CTU to about 13,150 cycles against 13,071.
     - high
     - The advance reads the bottom row and right column through handle 0, copies them into
       reserved slots, and cancels pending walks in its one-cycle clear.
     - ``workload`` (``FIGURE ctu_cycles`` against 13,071); ``advance`` (with folds and
       reclaims pending)
   * - R6
     - Back-pressure on ``rsp_ready`` stalls a resolved query before its pool read, so an
       overwrite in place or a reused slot changes the data that it returns.
     - high
     - A response buffer with a place for every query in flight, a registered credit-driven
       ``qry_ready``, and no stall between resolve and pool read.
     - ``backpressure`` (``rsp_ready`` low for 1 to 40 cycles under full traffic)
   * - R7
     - A query behind a write to its own unit either exceeds the latency limit or needs
       ``qry_ready`` to depend on ``qry_pos`` in the same cycle.
     - high
     - No query waits. A write sets its bit and takes its slot in stage 1, and a query takes
       the data of a matching write that is still in the write queue.
     - ``ordering`` (query 0 to 4 cycles after a write to its unit, data and fixed latency);
       placed timing of ``qry_ready``
   * - R8
     - ``cmt_ready`` that depends on the handle that an open names has 95 ps of budget against
       about 200 ps needed, and holding it low while walks run costs over 1,000 cycles a CTU.
     - high
     - A one-place command register drives ``cmt_ready`` from its full flag and registered
       entry and handle flags, none of which depends on the command. The port waits only where
       no entry can be taken, some handle is closed and no fold is queued or running. An open
       takes an aborted entry once its reclaim runs, so a reopen late in a CTU holds neither the
       commits nor the advance. An open that finds both spare entries in folds waits inside the
       block, holding the command port and the writes through its own handle, so the commands
       that end a CTU never wait for a fold.
     - placed timing of every ready output; ``nested`` (writes and queries to a reopened
       handle, and a waiting open); ``reopen_ctu``, ``reopen_ctu_nested`` and the three
       ``refold_ctu`` runs (within 13,071 cycles); ``advance`` (ends with the refold CTU)
   * - R9
     - A ready output accepts a transfer at the reset edge, so an open presented while
       ``rst_n`` falls is lost.
     - high
     - Every ready output is its register ANDed with the domain's reset input, and a core ready
       also with the registered copy of ``rst_n`` that the core takes its reset from, so it opens
       only after the core's reset has ended. ``rst_n`` enters at the south edge beside the ready
       outputs.
     - ``resets`` (each reset asserted in every cycle of a transfer on each port); placed timing
       of the reset-to-ready paths
   * - R10
     - Pointer-map macros abutted back to front leave 521 pins facing a pinless side, with no
       room for escape and registers.
     - medium
     - Two mirrored pairs, each facing a shared pin channel of about 13 um.
     - the floorplan check in CI; the placed layout picture
   * - S1
     - A write through the parent during a fold is lost at the merge: the walk has passed
       unit 5, so the lower entry keeps the old slot and the new one leaks.
     - high
     - The walk runs on a pending row. A write that newly sets a bit in the folded entry sets it
       there too, and the merge waits until the pending row is empty and no write to the entry
       is between its bit and its pointer word.
     - ``nested``; message model
   * - S2
     - Overlapping read-modify-writes of one pointer word (a fold's and a write's) let the later
       write-back restore a field that the earlier one changed.
     - high
     - Each pointer-map bank holds one read-modify-write from its read until its write-back, and
       query reads of that word take the new word from the bank's write-back register.
     - ``nested``; pipeline model
   * - S3
     - A full state pool deadlocks: the 921st new unit is accepted but finds no slot, and the
       abort that would free slots waits for it.
     - high
     - The write port is held unless at least four slots are free, so every accepted write
       completes and an abort can always be applied. The capacity is stated in the interface
       specification.
     - ``capacity``; message model
   * - S4
     - A reclaim frees live slots after an aborted entry is reused, because the entry went back
       to the free list before its walk read its pointer fields.
     - high
     - An aborted entry returns to the free list only after its reclaim walk has read its last
       pointer word.
     - ``nested``; message model
   * - S5
     - A query accepted after a commit still sees the state before it, because the commit waits
       for a stalled write or changes the handle map one cycle too late.
     - high
     - Writes never stall before their bit is set, and stage 0 of the query pipeline takes the
       pending command into account (command bypass).
     - ``ordering``; pipeline model
   * - S6
     - Writes accepted while an advance runs are erased by its clear, and queries accepted then
       return the old CTU's data.
     - high
     - ``qry_ready``, ``wr_ready`` and ``lbi_ready`` are low from the cycle after an advance is
       accepted until it is done.
     - ``advance``; pipeline model

Packed floorplan
----------------

A packed floorplan was tried during closure (the Floorplan section of the specification). Before
its trial runs it went to one reviewer who had no part in it, with the requirements and the plan,
under the same rules. Cases V1 to V4 are its findings. The trial placed far worse than the first
floorplan, which stays, so only V2's fix is in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - One shared pointer-map channel 16.2 um wide has 1,324 um2 of rows, 662 um2 at its half
       density, against 2,534 map flops (about 926 um2), so most of the read-modify-write words
       would spill out of its south mouth, where the version table is placed.
     - high
     - The trial's channel was 32.4 um wide (1,426 um2 at half density). The plan was not kept.
     - run M2
   * - V2
     - Nothing holds the through-bus stages at the ends of the band. In run N3 the placer put
       511 of the 512 west-stage flops at x >= 250 um, so every bit crossed the die in its input
       budget through eight or nine repeaters, about 4,300 buffers.
     - medium
     - After global placement the flow puts each stage flop beside its pin
       (``flow/bus_stages.tcl``), and the floorplan check fails on a stage flop outside its end.
       This holds for the first floorplan too.
     - the floorplan check in CI and its damaged copy; run M6
   * - V3
     - The clock tree's first taps fall on macros: the die centre lies in the map channel, and
       the taps at x = 88.3 and 264.9 um lie inside pool macros, 12 to 16 um from a row, while the
       step that moved clock cells out of the pool gaps is gone.
     - low
     - The plan was not kept. With the first floorplan, clock cells found in the closed gaps go
       to the nearer end of their gap before each legalisation (``flow/cts_pre.tcl``).
     - runs N3 and M7
   * - V4
     - The first draft of the plan counted the channels' gross area at full density for cells
       (41,817 um2) and gave the map channel's distance to the query pins in x only.
     - low
     - The specification gives the row area measured on the floorplan database of each plan.
     - the floorplan databases of runs M2 and N1
