Runs
====

Each row is one run of the flow on the full design. Timing is at SS with
ideal clocks until the tree is built, and hold at FF. A record of each run
that decided something is beside this table.

===  ============================  ==========  =========  ========  ==========  ========  =====  =========  ==========================
Run  Stage reached                 WNS (ps)    TNS (ns)   Hold      Overflow    DRC       Cells  Area um2   Record
===  ============================  ==========  =========  ========  ==========  ========  =====  =========  ==========================
1    placement                     -178.4      -46.2      -12.1     not routed  not run   75424  13707      r01_first_placement.rst
2    placement with setup repair   0 (+18.6)   0          -11.9     not routed  not run   68416  12916      r02_delay_mapping.rst
3    trial tree on run 1           -231.9      not read   -115.0    not routed  not run   75424  13707      r03_trial_tree.rst
4    placement, gated resets       0 (+13.1)   0          -12.2     not routed  not run   68021  13074      r04_gated_resets.rst
===  ============================  ==========  =========  ========  ==========  ========  =====  =========  ==========================
