Design review
=============

The plan was reviewed against the requirements before design work started,
in three passes (ordinary operation, limits and mode changes, budgets), and
a second time later by reading the plan and the requirements. Each finding
has its failing case, the fix now in the plan and the specification, and the
test or run that covers it. Bench runs are named by their plusargs.

=====  ====================================  ========  ===============================================  ====================================
Row    Failing case                          Severity  Fix or reason for none                           Covered by
=====  ====================================  ========  ===============================================  ====================================
R1     ``line_*`` registers on the gated      serious   line inputs and the three root-gate enable       ``test=review`` (first row after
       remap branch never see                          flops are always-on at the east edge; the        idle at 8K60 and 4K30 timing,
       ``line_blank`` after the branch                 wake-up cycle counts in the 14-cycle bound       ``warp_ready_cycles`` and
       closes, so no frame starts                                                                       ``first_pair_cycles``)
R2     root gates closed during reset, so    serious   each root gate is forced on while its domain     ``test=reset_compute`` (reset with
       gated flops keep old state and                  is in reset and for four cycles after; enable    the branches idle and mid-row)
       ``coord_valid`` is unknown                      flops reset to 1
R3     mesh writes reach stopped or busy     serious   the grid unit owns the bank ports; a pending     ``test=mesh`` (load at idle with
       banks and are lost or collide                   access opens the grid branch, waits for a        read-back, write during a frame)
                                                       running pass and is acknowledged after the
                                                       macro access
R4     synthesis's clock gates hold scan      serious   every gate's test enable is ``scan_en``; the     scan shift simulation through every
       shift clocks off                                scan step rewires inferred gates                 chain (first full pass)
R5     log without a valid count uses        serious   the logger keeps a valid count that reset       ``test=rows`` (before the oldest,
       stale entries after reset, and                  clears; the exposure time is clamped to the      after the newest, no entry);
       rows fall outside the log                       valid span, zero residual with none             ``test=reset_compute``
                                                                                                        (``line_blank`` in the first cycle
                                                                                                        after reset)
R6     a cosine of 1.0 reads as -1.0 in       serious   sine and cosine saturate to plus or minus        ``test=rows`` (roll 0 and plus or
       Q1.15 and mirrors the row                       32,767 after rounding                            minus 0.3 degrees)
R7     the kit's SRAM models OR writes       serious   our own models for all three macros, a write     ``test=mesh`` (rewritten mesh
       and drive X while idle                          replaces the word                                word); ``test=rows`` (log past 512
                                                                                                        entries)
R8     the decentered row leaves the mesh    serious   mesh interval clamped to 0 to 23 and the         ``test=rows`` (rows 0 and 4,319 at
                                                       vertical fraction to 0 to 1                      plus and minus decenter)
R9     core sized without scan flops and     serious   utilization counts the cells at the start of     floorplan check in CI, on the
       taps reads 58 to 59%                            placement and the macros                         placed design
R10    four mesh banks in one block are an   serious   mesh banks in two pairs either side of the       ir check per SRAM group (first full
       IR hot spot (about 22 mV)                       grid logic, full M8 and M9 cover over each       pass)
                                                       group
R11    a stock tree exceeds 350 ps           serious   per-segment budget, LVT clock cells, clock       trial tree on the first floorplan
                                                       wire model on M5, one leaf gate level            and the insertion and skew script
R12    lane count chosen on the synthesized  minor     lanes judged on the first placed count           sizing run record
       count places about 10% high
R13    clock-tree caps missing from the      minor     not adopted: the command's clock figures count only the       insertion and skew script at every
       sign-off goals                                  registers, so the caps are measured by our own   compute sink, listed as pending
                                                       script at every compute sink                     while unmet
S1     after a register-domain reset an old  serious   the port sends no request into the compute       ``test=reset_reg`` (write in the
       access's acknowledge completes a new            domain until it has seen, synchronized, the      first cycle after the release, read
       request and a write is lost                     compute side idle with its acknowledge low       back)
S2     horizontal lens decenter is never     serious   the grid pass interpolates each node at its      ``test=rows`` (horizontal decenter
       applied                                         column plus the x decenter, clamped to the       with column clamping); every
                                                       mesh; the lanes are unchanged                    prepared row of every run
S3     angles integrate without leak, so     serious   each integrator has a rate offset and a          ``test=servo`` (offset and leak
       gyro offset or a pan moves the                  programmable leak; angles are 21 bits and        checked against the model)
       picture without limit                           saturate
S4     a row starts without a prepared       serious   a row-prepared flag; a row started without it    ``test=reset_compute`` (reset during
       warp line after a compute reset                 streams full identity coordinates with           a preparation, then ``line_start``)
                                                       ``line_identity`` high
=====  ====================================  ========  ===============================================  ====================================
