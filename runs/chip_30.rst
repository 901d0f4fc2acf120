Chip run chip_30, on the scheduler of 492b86e
=============================================

``make chip-gds chip-picture`` was started on commit 492b86e in the build folder that held the layout of f19e480. The RTL had changed, so every stage from synthesis on ran again; the lane's views and database were kept. Every stage runs at the thread count that ``flow/chip.mk`` pins (four, twelve for routing stages). A sign-off run, CI checks and bench runs shared the machine during the first stages, so their times are longer than in clean_2.

Synthesis gave 36,268 cells (clean_2: 35,442), 1.739 mm2 of cell area before placement (1.733 mm2). The FIFOs' second words, the three added comparisons and their registers account for the difference.

===================  ===========================================  ===========  ================================================
Stage                Script                                       Time         Result
===================  ===========================================  ===========  ================================================
synthesis            ORFS ``synth``                               41 s         36,268 cells
placement            ``place.tcl``                                495 s
clock trees          ``cts.tcl``, ``shift_hold.tcl``              888 s        setup -0.06 (TNS -0.13), hold +0.02
global route         ``global_route.tcl``                         601 s        setup -1.16 (TNS -17.2), hold -0.15, no overflow
detailed route       ``route.tcl``                                11,709 s     clean after 12 passes; antenna rounds of 144 nets
                                                                               (296 diodes) and 13 nets (21); then setup -0.66
                                                                               (TNS -11.3), hold -0.60
ECO, func round      ``extract.tcl``, ``eco.tcl``                 1,993 s      22 resized, 94 hold buffers; estimate +0.001 and
                                                                               +0.031 before its route; antenna rounds of 13 and
                                                                               3 nets
ECO, shift round     ``extract.tcl``, ``eco.tcl``                 392 s        shift hold -0.12 on its estimate, left to the
                                                                               later stages
open nets            ``route_opens.tcl``                          16 s
detours              ``extract.tcl``, ``detours.tcl``             252 s        on 9_opens: -2.71 (every group), hold -1.59; six
                                                                               nets routed again
mend                 ``extract.tcl``, ``mend.tcl``,               running      60 drivers resized, 45 buffers, 19 slow clock
                     ``mend_route.tcl``                                        nets mended; its route was running when the run
                                                                               stopped
===================  ===========================================  ===========  ================================================

On the global-route database, sign-off's structure, size, equiv and rtl checks passed (run logic30, rtl in 482 s), and crossings failed on two names in the configuration that the new netlist no longer has, ``u_fifo_a.rd_bin[3]`` and ``u_fifo_b.rd_bin[3]``. Synthesis used to merge each FIFO's top Gray read bit into its binary one, and on 492b86e it keeps ``rd_gray[3]`` as a register of its own. Without those names crossings passes (run logic30b, commit 4753b03). The gate-level runs of sign-off on the new synthesis netlist pass 24 of 24 (run gatesim30).

The detailed route took 11,709 s against 8,439 s in clean_2, with sign-off runs and CI checks beside it for most of its length, and with a second antenna round. The ECO's two rounds took 2,385 s against 6,637 s in clean_2. The run stopped in the mend stage's route. It continues from the saved ``9_detours.odb`` with the mend, hold, trim, rules and crossing-hold stages, then the GDS and the whole sign-off.
