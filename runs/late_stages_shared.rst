Shared procedures of the post-route stages, runs eq_1 and eq_2
================================================================

The post-route stages repeated their session set-up, their detailed route with its antenna rounds, the check that every net has wires, the fill and the writing of the stage, the buffer beside a driver, a net's span, the hold walk on branches (``flow/chip/trim.tcl`` and ``flow/chip/late.tcl``) and the chain of delay cells in front of a pin (``flow/chip/rules.tcl`` and ``flow/chip/crossing_hold.tcl``). Each is now one procedure:

=======================  ==========================  =================================================================
Procedure                File                        Used by
=======================  ==========================  =================================================================
``routed_session``       ``flow/chip/load.tcl``      eco, detours, mend, mend_hold, trim, rules, crossing_hold
``route_with_antennas``  ``flow/chip/load.tcl``      eco, route_opens, detours, mend_hold, mend_route
``check_all_routed``     ``flow/chip/load.tcl``      route_opens, detours, mend_hold, mend_route
``finish_stage``         ``flow/chip/load.tcl``      eco, route_opens, detours, mend_hold, mend_route
``buffer_beside``        ``flow/chip/edits.tcl``     weak_drivers (weak drivers and input pads), mend, trim
``net_span_um``          ``flow/chip/edits.tcl``     weak_drivers, detours
``hold_on_branches``     ``flow/chip/late.tcl``      trim, rules, crossing_hold
``delay_chain``          ``flow/chip/late.tcl``      rules (on clock pins), crossing_hold
=======================  ==========================  =================================================================

Every procedure runs the same commands in the same order as the copies that it replaced, so a stage must write the same database. That was checked by running stages before and after on the same inputs, clean_1's databases of the stage before, at a fixed thread count, and comparing the outputs with ``cmp``:

- Run eq_1, against clean_1's own databases (routing only, so the Liberty does not enter): ``route_opens.tcl`` on ``9_eco.odb`` wrote ``9_opens.odb`` and ``9_opens.def`` equal to clean_1's, and ``mend_route.tcl`` on ``9_rules_edits.odb`` with its guides wrote ``9_rules.odb`` and ``9_rules.def`` equal to clean_1's.
- Run eq_2, the flow before (commit 910e703) and after, both with the platform's Liberty, at two threads: the edits and guides of ``trim.tcl``, ``rules.tcl`` and ``crossing_hold.tcl`` (both passes) and of ``mend.tcl``, and the routed databases of ``detours.tcl`` and ``mend_hold.tcl``.

The ECO rounds (``eco.tcl``, 75 and 34 minutes at twelve threads in clean_1) were not run again; they use ``routed_session``, ``route_with_antennas``, ``finish_stage`` and, through ``weak_drivers.tcl``, ``buffer_beside`` and ``net_span_um``, each of which is checked above in another stage.
