Runs 26 and 27: the split tree, and release 1.1
===============================================

Run 26 is ``make signoff`` in a clean clone of commit ddcb93a beside the
project, with an empty home folder: the tree stage splits wide leaf gates
by location, and the views are the new late and early models. The command
failed ``electrical`` and ``record``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_reg_reset_sync.stage$_DFF_PN1_/D 0.3376 ns (at most 0.32), u_reset_sync.stage$_DFF_PN1_/D 0.3372 ns (at most 0.32)
   FAIL  record       17 of 18 items passed
           fail excepted_endpoints: 609, recorded as 601 (within 0.02)

Both reset synchronizers' inputs hang on one tie cell with four other
loads, and routing stretched that net past the slew bar; ``repair_design``
leaves tie nets alone. Commit edf1871 gives every load of a shared tie
net its own tie cell in the ECO stage (2 nets, 74 cells).

Run 27 is the same build restarted from the ECO stage on commit b092239:
the content stamps rebuilt the ECO, leakage, final and GDS stages, then
the command's run and every check of ours ran as in ``make signoff``.
Inside it the command failed only ``record``, on the excepted endpoints.
Judged again from a worktree at b092239 with ``--record``, which compared
the locked limits and wrote ``runs/signoff.csv``, it gave SIGNOFF PASS (28 checks passed).
``signoff run --release`` on the same build gave SIGNOFF PASS (29 checks
passed).

Figures
-------

=====================================  ==============  ==============
Class                                  Run 24          Run 27
=====================================  ==============  ==============
setup at SS (sign-off)                 +9.6 ps         +4.1 ps
hold at FF (sign-off)                  +8.8 ps         +12.5 ps
port skew at SS                        46.1 ps (fail)  25.9 ps
port skew at TT and FF                 46.8, 48.3 ps   24.7, 31.8 ps
insertion delay at SS, nominal         341.2 ps        323.6 ps
insertion delay at SS, derated         358.2 ps        339.8 ps
skew at SS, nominal                    77.2 ps         75.0 ps
residual branch spread                 72.2 ps         57.1 ps
clock-pin slew at TT                   47.8 ps         52.3 ps
static IR drop at SS                   1.55%           1.55%
SLVT share                             2.6%            2.2%
flops behind clock gates               99.4%           99.4%
cells placed                           71,267          69,993
router violations, DRC, LVS            0, pass, pass   0, pass, pass
8K60 cells at SS                       5.37 mW         6.00 mW
idle cells at SS                       0.77 mW         0.86 mW
idle of 8K60 at SS                     14.38%          14.29%
4K30 of 8K60 at SS                     25.20%          25.06%
views, model less flat, worst port     +7.9 ps setup   -0.4 to +0.3 ps
=====================================  ==============  ==============

Run 24's views figure is its old check's worst-port difference; the
per-port check found that run's models up to 264 ps optimistic in hold.
Run 27's tree check on the routed database before the ECO read the same
latest sink (323.6 ps), so routing no longer adds a tail. The latest sink
is ``u_residual.angle_0[0]`` under a leaf gate that the tree stage moved to
RVT on its placement estimate; the earliest is an SRAM clock pin
(248.6 ps). At idle the trees below the gates leak 152 uW and the always-on
tree and trunk run at 162 uW, of 858 uW. Excerpts are in
``runs/excerpts/r27_signoff.txt`` and ``runs/excerpts/r27_own_checks.txt``.
