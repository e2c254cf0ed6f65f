Run 6: first power ratios, on run 4's placement
===============================================

``scripts/power_ratios.sh`` wrote the netlist of run 4's placed database,
ran the bench's three power runs on it in Verilator with the kit's
combinational models and our own sequential and clock-gate models, and read
each run's SAIF in OpenROAD at the typical corner with ``constraints/func.sdc``.
The database has no tree and no SPEF, so clocks are ideal and parasitics are
estimated from placement. Each figure averages its whole run, register
programming included.

What the tools said
-------------------

.. code-block:: text

   workload  standard cells 4.7804 mW  macros 8.0775 mW  unannotated 0.00% of 220,045 pins
   idle      standard cells 1.0811 mW  macros 6.8257 mW  unannotated 0.00%
   rec4k30   standard cells 1.6739 mW  macros 7.2877 mW  unannotated 0.00%
   FAIL idle at 22.62% of full load (limit 15%)
   FAIL rec4k30 at 35.02% of full load (limit 35%)
   POWER RATIOS FAIL: see above

Diagnosis
---------

At idle the clock group takes 0.465 mW, combinational cells 0.384 mW (0.228 of
it leakage at TT) and sequential cells 0.232 mW. A look at the clock gates of
the same database found that 1,291 of the 1,388 gates each drive one flop:
synthesis made the widened enable of run 4 once a bit, so the clock-gate pass
saw a different enable for every bit of a register and gave each its own
gate. Every one of those gates has its clock pin toggling every cycle, and
1,104 of them sit on the always-on branch, which is also what made the tree
balancing of run 5 so costly.

What followed
-------------

Synthesis now merges equal enables before inferring gates. The ratios are to
be measured again on the routed database, with the tree and extracted
parasitics, before anything else is changed for power.
