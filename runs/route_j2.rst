Run J2: the scan restitch that leaves the logic alone
=====================================================

J2 runs commit 347026c: the RTL of commit 8356dc9, as in J1, with the flow and constraints of
J1 but for the scan restitch after the tree (``flow/scan_restitch.tcl``). It runs from synthesis
with eight threads. Synthesis and placement are J1's (101,409 synthesised cells), and so is the
tree's build: balance target 493.8 ps with 4,934 buffers, setup repair to -110.2 ps on 1,888
endpoints.

The restitch
------------

After placement, chain 7 ends at ``u_regs.u_port.rdata_q[22]``, whose output also feeds
``reg_rdata[22]``, and the placement's repair drives ``scan_out[7]`` and that logic from one
buffer. The restitch walks back from each scan output only through buffers that serve nothing
else, so here it moves the port itself to the chain's new last flop
(``u_regs.u_port.rdata_q[16]``). The net that the port left is renamed ``scan_out_logic_7``, since
the Verilog writer would give it the port bit's name. The restitch then checks that every input
pin but the scan inputs, and every output port but the scan outputs, keeps its driver, and that
no net bears the name of a port that it is not on. In J2's tree stage it moved 16,665 scan inputs
and removed 287 repeaters that were left without a load, the leaf changes along the chains fell
from 13,088 to 2,064, and 317,240 pins and ports kept their drivers.

The check was run on J2's placed database in scratch sessions (``read_db``, then the script):

==========================================================  ======================================
restitch                                                    the check
==========================================================  ======================================
commit f11dc8e's walk, which moves the input of any         fails: ``wire175209/A`` moved from
buffer in front of a scan output                            ``rdata_q[22]`` to ``ack_synced``
commit 347026c's walk without the renaming                  fails: the net ``scan_out[7]``
commit 347026c                                              passes, 304,557 pins and ports
==========================================================  ======================================

Tree and global route
---------------------

The tree stage ends within a few buffers of J1's; J2's global route overflows by 148 more, mostly
on layer M6, and its hold repair ends short of met in the flow's own session. Neither was traced
further.

=========================================================  ==================  ==================
flow's own figures (SS unless named)                       J1                  J2
=========================================================  ==================  ==================
end of the tree stage: setup WNS (ps), TNS (ns)            -113.4, -44.3       -113.4, -44.5
end of the tree stage: hold (ps); hold buffers             +8.6; 10,189        +8.6; 10,191
cells after the tree stage                                 155,196             155,244
global route overflow (layers M2, M4, M6)                  998 (54, 279, 654)  1,146 (70, 327,
                                                                               732)
wire                                                       2.224 m             2.223 m
hold before the stage's repair, two-corner session (ps)    -48.2 (2,534        -51.3 (2,150
                                                           endpoints)          endpoints)
hold after it (ps); buffers inserted; time                 +10.0; 190; 3,584   -4.2; 3 (and 137
                                                           s                   cells resized);
                                                                               4,032 s
=========================================================  ==================  ==================

J1's global route was also read in a session for each corner with ``make report-corners``; J2's
was not, so its hold is given only as the flow's two-corner session saw it, with the aging at both
corners.

Sign-off checks on J2's databases
---------------------------------

Each database was copied as the final database of a variant of its own and judged with
``signoff run signoff/ncs.toml -D variant=... --only ...``, and the early run with
``signoff run signoff/ncs.toml --early``.

==========================================  ===============  ======================================
database                                    checks           result
==========================================  ===============  ======================================
floorplan, global placement, placement      equiv            pass, 6 of 6 items, each
placement, commit f11dc8e's restitch        equiv            fails on ``reg_rdata[22]`` alone
(scratch session)
the same                                    gatesim          the bench fails 12 of 12 runs on
                                                             that netlist from all four starts,
                                                             on reads with bit 22 set (``STATUS``
                                                             0x00440323 in ``ordering``), and
                                                             passes all 12 on the synthesised one
placement, commit 347026c's restitch        equiv, gatesim   pass (6 of 6); all 24 bench runs
(scratch session)                                            pass from all four starts
tree stage (``4_cts.odb``)                  equiv            pass, 6 of 6 items
tree stage                                  gatesim          all 24 bench runs pass from all four
                                                             starts; the check fails only on
                                                             the pending row ``ncs:gatesim``,
                                                             under which nothing failed, and the
                                                             row is removed
tree stage                                  placement        pass; cell area 21,445 um2, die and
                                                             core area as recorded; the record
                                                             check fails on the cell area (19,358
                                                             recorded from E1)
global route (``5_1_grt.odb``)              equiv            pass, 6 of 6 items
global route                                gatesim          pass, all 24 bench runs from all four
                                                             starts
global route                                placement        pass; cell area 21,712 um2
tree stage                                  early            lock, placement (taps), sdc,
                                                             constrained and exceptions pass;
                                                             12 exceptions over 345 endpoints
==========================================  ===============  ======================================

The gatesim runs count the copied database's netlist as the final one: 12 bench runs each on it
and on the synthesised netlist, from three random starts and from all ones.

``runs/signoff.csv`` still holds release 1.0's figures, from sign-off run S4 on E1. Its cell
area (19,358 um2), exceptions (10) and excepted endpoints (180) are behind the present design, and
``--record`` renews them only in a whole run on a routed database. They stand in
``signoff/pending`` with the figures above.

Not run
-------

No detailed route, final database, GDS or whole sign-off run was made on J2, so the equivalence and
the bench are judged on the global route's netlist at the latest, not on a routed one. ``make
report-corners`` and ``make report-grt`` were not run on J2.
