Placed timing after the take-path fix (C1 to C3, lab run L1)
============================================================

Starting point
--------------

B3's placement read -250 ps at SS (TNS -7.7 ns) once the pool gaps were closed. Every path worse
than -116 ps started at ``u_version_table.mark_unit`` and ended at the free-slot count or at
``u_write.wr_ready_q``. Read by place, the worst path crossed the die three times::

      64.8 u_version_table.mark_unit[0]/QN        (166, 25)  late mark
     726.0 _140904_/Y                              (105, 63)  bit test done
     951.6 _150620_/Y                              (331, 105) take, beside the allocator
    1257.4 place91087/Y                            (167, 164) count flops, beside the register port
    1445.6 u_write.wr_ready_q/D                    (171, 56)  slack -249.8

The late mark reached the bit test through a 256-bit decode and AND-OR, about 70 ps behind the
rows themselves. The take then drove the eleven count flops, which the status read had pulled to
the north strip, and from there the port's ready flag.

Two changes to the RTL (commit d6b7a45) keep the behaviour cycle for cycle. The mark now compares
the two binary units, and the count register takes the take a cycle late from a flop of its own,
with the output still exact in every cycle. The bench (15 runs) and the mutants (29 of 30 and 18 of
20, with the same three survivors) pass.

Runs
----

All runs place the netlist of d6b7a45 (90,466 synthesised cells) on B3's floorplan with 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - placer repair kept
     - after placement
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - C1
     - at every overflow (as B3)
     - repair_design
     - -409
     - -204
     - 2,158
   * - C2
     - none (``GPL_KEEP_OVERFLOW`` = 0)
     - repair_design
     - -2,396
     - -10,286
     - 11,399
   * - C3
     - below an overflow of 0.3
     - repair_design, then setup repair of the worst slack
     - -166
     - -101
     - 1,003 before legalising

C1 no longer fails at the count or at ``wr_ready``. The take still reaches the allocator's free map
at -82 ps, since the allocator stands at the east edge (its flops at x = 331 to 345 um), but its
placement is different enough that another path leads: ``u_pointer_map.gen_bank[0].tag_valid_2`` to the commit unit's pending copy at
-409 ps. The placer had kept 43,920 buffers inserted at an overflow of 0.63, where nets are still
long, and logic of the pointer-map and commit units spilled from the full south region into the
strip west of the first pool macro, at x = 12 to 19 um and y = 103 to 125 um. Setup repair of the
worst slack on C1 (lab, 7.9 minutes) reached -216 ps and stopped on the same kind of path, which
runs from the south region out to that strip and back.

C2 kept none of the placer's buffers. The repair after placement then added 50,979 buffers to a
placement that had made no room for them, and nearly every long bus failed. C3 keeps the placer's
repair below an overflow of 0.3 (its second timing iteration, at 0.195) and then repairs the worst
setup slack once (7.5 minutes): -166 ps, TNS -101 ns, 131,818 instances. Its failing endpoints
are 1,263 in the version table, 342 in the commit unit and 197 in the pointer map.

C3's worst group is the same in kind as C1's after its repair: ``u_commit.step_unit`` to the
commit unit's pending copy (144 endpoints, -166 ps), with ``u_pointer_map.gen_bank[*].writeback_full``
(-154 ps) and ``query_map_owner`` to the queue counters (-160 ps) next. Read by place, the worst
path leaves the commit unit at (154, 47) um, reaches pointer-map logic at (4, 61) um above the
bank-0 macro, and returns to (250, 24) um in the same cycle, about 500 um of wire::

      85.4 place161219/Y      (236, 52)  step_unit fan-out
     852.7 place129991/Y      (154, 47)
     976.9 _104297_/Y         (4, 61)    pointer-map logic west of the bank-0 pair
    1185.6 _104352_/Y         (170, 53)
    1355.7 _106575_/Y         (247, 16)  slack -166.5 at u_commit.u_pending.stored

The specification's -62 ps at placement is not met. The cause we see in C1 and C3 is the south
region: the version table, the commit unit, the write stage and the pointer-map logic need more
than the area between the pointer-map pairs, so the placer spreads them into the side strips, and
each placement run moves the worst path somewhere else. Changes that address that (room in the
south region, or fences for these units as the plan draws them) were not tried in this round.

Clock tree on C1 (lab run L1)
-----------------------------

L1 took C1 after the lab setup repair through the committed tree recipe (the recipe of commit f120e77, with
the SRAM stage still at 25 ps and ``-max_iterations 6000`` on the hold repair, which did not bound
it) and hold repair. Slow corner unless named, placement parasitics::

    clk insertion 236 to 567 ps (flops p10 to p90 of B3's tree with this recipe: 530 to 557 ps)
    setup -349.8 ps, TNS -428 ns
    hold -60.2 ps at SS, -78.6 ps at FF, TNS -68 ns, after 18,688 hold buffers in 34 minutes
    clock-pin slew: worst 185.3 ps, 574 of 24,892 pins over 45 ps
    SRAM clocks ahead of their input registers by -7 to +18 ps

The SRAM clocks were meant to lead by 50 ps. The hook took the buffer and its wire as 25 ps; they
measured 73 ps, so the stage is now taken as 70 ps. The worst setup paths end on clock-gate enables
(``u_state_pool.gen_bank[3].u_capture`` gate clocked at 258 ps against a launch at 532 ps), which
the group balance does not move, and the worst slew is at the leaf buffers behind that gate. Hold
repair is slow because 15,515 endpoints failed before it. On B3's tree most hold misses were scan
paths and SRAM inputs; L1's were not broken down.

Not checked in this round: routing of C1 to C3, hold at TT, the shift mode, and the scan chains of
C3 beyond the stitching report.
