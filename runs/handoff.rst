Hand-off views, run handoff_4
=============================

``make handoff`` (``flow/handoff.mk``) writes ``build/handoff/`` from the signed-off databases and the sign-off runs' outputs. It refuses to start unless every database and view that it reads has the SHA-256 that the sign-off run's ``report.json`` lists among its inputs, so the views always come from what was judged. Each stage is redone when the content of its inputs changes.

Run handoff_4 built it from clean_1's databases (lane SIGNOFF PASS, chip SIGNOFF OPEN on routing:top_layer) on the working tree of commit b627065 with the flow changes of this pass not yet committed, which its manifest lists. It wrote 53 files in about 70 s at one thread, not counting the bus plan's two sessions:

==============  ============================================================================================
Folder          Contents
==============  ============================================================================================
``gds/``        the die with seal ring and fill, the lane
``lef/``        the lane's abstract (the one that sign-off read), the die's abstract (``write_abstract_lef``)
``lib/``        the lane's three views, and a timing model of the whole chip per corner
                (``write_timing_model``, one session per corner, the sign-off SPEF and the func SDC)
``netlist/``    the routed chip with the lanes as instances of their block, without fillers, pad fillers,
                corners and bond pads; the routed lane
``spef/``       the sign-off SPEF of each corner, both levels
``sdc/``        the SDC that each sign-off timing session read (``effective.sdc``), both levels, both
                modes, each corner
``bonding/``    the bonding list, ``scripts/bonding_list.tcl``
``bus_plan/``   the bus plan's tables, ``scripts/bus_plan.py`` (run bus_plan_1 gave the same tables)
==============  ============================================================================================

``MANIFEST.tsv`` gives each file's size, SHA-256 and the run that made it, and the commit with the list of uncommitted changes in ``rtl/``, ``flow/``, ``signoff/`` and ``scripts/``. The chip's timing models carry no arc from ``tx_clk`` to ``tx_clk_out``: the forwarded clock is a generated clock on that port, and OpenSTA drops the arcs that start at its source (warning STA-1212); the model file says so.

The bonding list in ``runs/tully_ptr_bonding.txt`` is handoff_4's, from clean_1's database, and equals the list that the floorplan stage writes, pin for pin. ``scripts/bonding_list.tcl`` fails on a die whose pads it cannot match one to one with bond pads or whose pad count is not 61; its self-test (``BONDING_SELFTEST=1``) passes the intact die and fails each of four damaged copies (a bond pad removed, a bond pad moved onto another pad, two bond pads' nets crossed, a pad and its bond pad removed) and a missing database. ``make handoff`` failed as it must when pointed at the lane's sign-off run for the chip's database and when a stray file lay in its folder.

Run handoff_5
-------------

``make handoff`` was run again from a checkout of commit f19e480, on the chip's layout that sign-off run ptr_so_4 passed and on the lane's run lane_so_3. It wrote the same 53 files in 281 s, the bus plan's two sessions included. The bus plan's tables in ``doc/bus_plan/`` are now handoff_5's: every bus has at least +3.639 ns of setup slack and +0.047 ns of hold slack, and the longest bit is 2,602 um. The bonding list equals handoff_4's, line for line. Those views described the layout on the scheduler of 422f191.

Run handoff_30c
---------------

``make handoff`` on chip_30b (commit e862a0c with the records of its sign-off not yet committed, which the manifest lists), on the database and GDS that sign-off run ptr_so_30c passed and on the lane's run lane_so_3. It wrote the same 53 files. The bus plan's tables in ``doc/bus_plan/`` are now handoff_30c's: every bus has at least +3.779 ns of setup slack and +0.048 ns of hold slack, and the longest bit is 3,026 um (``hit_charge[5]`` of corrected-hit bus A to lane 0). The bonding list equals handoff_4's, line for line. The views describe the layout on the scheduler of 492b86e.
