Run 24: closing make signoff of the control branch
==================================================

Run 24 is ``make signoff`` in a clean clone of commit 084050a with an empty
home folder. It is run 23's flow with the bench at twelve runs and the
leakage stage in chunks. Judged again from the repository with
``--record``, which compared the locked limits and wrote
``runs/signoff.csv``, the command failed one check:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.046075 ns (at most 0.04545), u_residual.oldest[2]$_DFFE_PP_/CLK at 0.3307, mean 0.2847; 2 of 287 port registers over
   SIGNOFF FAIL ramie_ois (not signed off): 27 passed; failed: clocks

Inside ``make signoff`` the command also failed ``record``, because power,
the warp-line latency and the excepted endpoints had changed since run 21.

Figures
-------

=====================================  ==============  ==============
Class                                  Run 21          Run 24
=====================================  ==============  ==============
setup at SS (sign-off)                 +8.6 ps         +9.6 ps
hold at FF (sign-off)                  +8.7 ps         +8.8 ps
port skew at SS                        within 45.5 ps  46.1 ps (fail)
insertion delay at SS, nominal         319.2 ps        341.2 ps
skew at SS, nominal                    57.5 ps         77.2 ps
clock-pin slew at TT                   49.1 ps         47.8 ps
static IR drop at SS                   1.55%           1.55%
SLVT share                             2.0%            2.6%
flops behind clock gates               98.3%           99.4%
cells placed                           71,509          71,267
router violations, DRC, LVS            0, pass, pass   0, pass, pass
8K60 cells at SS                       6.63 mW         5.37 mW
idle cells at SS                       1.77 mW         0.77 mW
idle of 8K60 at SS                     26.71%          14.38%
4K30 of 8K60 at SS                     35.93%          25.20%
=====================================  ==============  ==============

Both power ratios now pass at SS (5.86% and 18.04% at TT). At idle the
clock that still runs is the trunk (36 uW), the always-on tree (115 uW), the
``reg_clk`` tree (17 uW) and the clock pins of the always-on flops; leakage
is 0.52 mW of the 0.77 mW. Excerpts of the command's report and of our
checks are in ``runs/excerpts/r24_signoff.txt`` and
``runs/excerpts/r24_own_checks.txt``.

What is open
------------

The tree passes its caps but with less room than run 21: the latest sink,
``u_residual.oldest[2]``, is 341.2 ps nominal (358.2 ps with the late
derate) and the skew 77.2 ps. That register ends a scan chain, so the
command counts it as a port register of ``scan_out``, and it sits 46.1 ps
after the mean, over the 45.5 ps bar. The ECO only moves early port
registers. The next step is to move late port registers one tree level
up in the ECO, or to end the chains on registers near the mean, and to
find why the residual branch's latest sink rose by 22 ps after routing.

The views check still fails its model timing (+7.9 ps setup at SS, +7.8 ps
hold at FF against 5 ps). M8 still covers only the rows.
