Ramie-OIS interface
===================

Ramie-OIS takes gyro and Hall samples from the sensor-hub fabric, closes the
lens servo loop, logs the camera motion, and for every output row hands the
ISP's resampler the source coordinates that remove the residual shake, roll
and lens distortion. This page gives everything that can be seen at the
ports and registers, with the arithmetic exactly as the reference model
(``tb/ramie_model_pkg.sv``) computes it.

Conventions
-----------

All streams, the line timing and the coordinate stream are synchronous to
``clk``. A cycle is one period of ``clk``. "Cycle *t*" means the cycle in
which a signal is seen at the pins, so a handshake in cycle *t* means that
``valid`` and ``ready`` are both high at the rising edge that ends cycle *t*.

Numbers are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift (floor division by a power of two) and ``sat_n(v)`` clamps
*v* to the signed *n*-bit range. Every rounding is half up, written as
``(v + 2^(k-1)) >>> k``.

============  ===========  ========================================
Format        Bits         Meaning
============  ===========  ========================================
sample        16 signed    gyro rate, Hall position, command
coefficient   18 signed    Q2.16, 1.0 is 65,536
accumulator   40 signed    saturating
angle         21 signed    one gyro rate LSB times one gyro period
displacement  16 signed    8.8 pixels
sine, cosine  16 signed    Q1.15, saturated to plus or minus 32,767
coordinate    22 signed    16.6 pixels
fraction      17 unsigned  0 to 65,536 stands for 0 to 1
============  ===========  ========================================

Ports
-----

``LANES`` (2 in this design) sets the coordinate width. ``CHAINS`` (24) sets
the scan ports.

==================  ====  ===========  =========================================
Port                Dir   Width        Description
==================  ====  ===========  =========================================
``clk``             in    1            compute clock, 1.1 GHz
``reg_clk``         in    1            register clock, 200 MHz, asynchronous
``rst_n``           in    1            compute reset, active low
``reg_rst_n``       in    1            register-domain reset, active low
``gyro_valid``      in    1            gyro sample offered
``gyro_ready``      out   1            gyro sample taken when both are high
``gyro_data``       in    48           rates: [15:0] axis 0 (yaw), [31:16] axis 1 (pitch), [47:32] axis 2 (roll)
``hall_valid``      in    1            Hall sample offered
``hall_ready``      out   1            Hall sample taken when both are high
``hall_data``       in    32           lens position: [15:0] x, [31:16] y
``act_valid``       out   1            actuator command offered
``act_ready``       in    1            command taken when both are high
``act_data``        out   32           command: [15:0] x, [31:16] y
``reg_req``         in    1            register request (four-phase)
``reg_we``          in    1            write when high, read when low
``reg_addr``        in    16           word address
``reg_wdata``       in    32           write data
``reg_ack``         out   1            register acknowledge
``reg_rdata``       out   32           read data, valid while ``reg_ack`` is high
``line_blank``      in    1            one-cycle pulse: prepare row ``line_row``
``line_row``        in    13           index of the row to prepare, valid with ``line_blank``
``line_start``      in    1            one-cycle pulse: stream the prepared row
``line_ready``      out   1            a prepared warp line is waiting
``line_identity``   out   1            high with every beat of an identity row
``coord_valid``     out   1            coordinate beat
``coord_last``      out   1            last beat of the row
``coord_data``      out   44*LANES     lane *l* at [44l+43:44l]: x at [21:0], y at [43:22]
``scan_en``         in    1            scan shift enable
``test_mode``       in    1            test mode, 0 in functional operation
``scan_in``         in    CHAINS       scan chain inputs
``scan_out``        out   CHAINS       scan chain outputs
==================  ====  ===========  =========================================

In functional operation ``scan_en`` and ``test_mode`` are 0. The scan
outputs are driven low by the RTL and by the chains once they are stitched.

Streams
-------

The gyro, Hall and actuator streams are valid/ready streams. A source holds
``valid`` and its data until the handshake, and ``ready`` may fall without a
transfer. No stream takes or offers a transfer while the compute domain is
in reset.

The servo's clock stops when it has nothing to do, and the readies show it.
If ``gyro_valid``, ``hall_valid``, ``act_valid``, ``reg_req``, ``reg_ack``,
``line_blank`` and ``line_start`` have all been low in the 400 compute
cycles before cycle *t*, and neither domain has been in reset during them,
``gyro_ready`` and ``hall_ready`` are low in cycle *t*.

Gyro samples and the angles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gyro_ready`` is never high in the cycle after a gyro handshake or while
the compute domain is in reset. Otherwise it may be low while ``gyro_valid``
is low, because the servo's clock stops between samples, but a
``gyro_valid`` that is high in cycle *t* makes ``gyro_ready`` high in cycle
*t* + 1 unless a handshake took place in cycle *t* or the domain is in
reset in cycle *t* + 1. A sample offered to a stopped servo is therefore
taken one cycle after it is offered. A gyro sample taken in cycle *t* gets the time
stamp ``ts(t)`` (see `Time base`_). For each axis *k* the angle ``A[k]``
(reset 0) is updated:

.. code-block:: text

   r     = sat16(rate[k] - GYRO_OFFSET[k])
   L     = LEAK_SHIFT[k]
   leak  = 0                               if L = 0
           (A[k] + 2^(L-1)) >>> L          otherwise
   A[k]  = sat21(A[k] + r - leak)

The new angles are visible from cycle *t* + 2, both in the ANGLE registers
and to the servo. Every gyro sample also writes one log entry (see
`Position log`_).

Hall samples and the servo
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hall_ready`` follows the same rule, and is also low while the servo
processes a sample (see below): a ``hall_valid`` that is high in cycle *t*
makes ``hall_ready`` high in cycle *t* + 1 whenever the servo is idle in
cycle *t* + 1. A Hall sample taken in
cycle *h* becomes the lens position ``LENS`` (reset 0) from cycle *h* + 1,
whether the servo is enabled or not. If ``CTRL.servo_enable`` is 0 the
sample is only recorded, and the servo is idle again from cycle *h* + 2.
Otherwise the servo runs both axes *a* (0 is x, 1 is y) and offers the
command:

.. code-block:: text

   target[a] = sat16((A[a] * TARGET_GAIN[a] + 2^11) >>> 12)
   x         = sat16(target[a] - lens[a])
   for section s = 0, 1, 2:
       acc = 0
       acc = sat40(acc + c[a][s][0] * x)
       acc = sat40(acc + c[a][s][1] * x1[a][s])
       acc = sat40(acc + c[a][s][2] * x2[a][s])
       acc = sat40(acc + c[a][s][3] * y1[a][s])
       acc = sat40(acc + c[a][s][4] * y2[a][s])
       y   = sat16((acc + 2^15) >>> 16)
       x2[a][s] = x1[a][s];  x1[a][s] = x
       y2[a][s] = y1[a][s];  y1[a][s] = y
       x   = y
   command[a] = x

``A[a]`` here is the angle after every gyro sample taken before cycle *h*.
A gyro sample taken in cycle *h* itself is not included. ``lens[a]`` is the
Hall sample just taken. The filter states ``x1``, ``x2``, ``y1``, ``y2`` reset
to 0 and hold while the servo is disabled. The coefficients ``c`` are stored
with the sign that is added, so a textbook denominator term is written
negated.

The multiply-accumulate forms every ``target[a]`` and every section output
``y`` of this list, eight results for each Hall sample, with ``sat16``
applied to the rounded value. In revision 1, a result whose rounded value
lies outside -32,768 to 32,767 and is therefore clamped sets
``STATUS.servo_saturated``. The result leaves the multiply-accumulate in
some cycle *r*, and its event for the flag comes in cycle *r* + 1, so the
flag reads 1 from cycle *r* + 2. The last result of a computation, the
section 2 output of axis 1, leaves in the cycle before ``act_valid``
rises, so every clamp of a computation shows in ``STATUS`` from the cycle
after ``act_valid`` rises, whether or not ``act_valid`` is still high then. The difference ``x = sat16(target[a] - lens[a])``
is not formed by the multiply-accumulate and does not set the flag.

The accumulator never reaches its own limit of 2^39. A coefficient is at
most 2^17 in magnitude and a sample at most 2^15, so a section's five
products sum to less than 2^35, and a gain product (21-bit angle times
16-bit gain) is at most 2^35. ``sat40`` therefore never acts, and no flag
reports it.

``act_valid`` rises at most 120 cycles after the Hall handshake and stays
high with ``act_data`` = {command[1], command[0]} until the handshake on the
actuator stream. ``hall_ready`` is low from the cycle after the Hall
handshake up to and including the cycle of the actuator handshake, and the
servo is idle again from the next cycle. A stalled actuator stream
therefore stalls the Hall stream. A computation that has started completes
and offers its command even if ``CTRL.servo_enable`` is cleared.

Time base
~~~~~~~~~

The time base ``ts`` is a 32-bit cycle counter that restarts at 0 after a
compute reset and wraps. Only differences of time stamps are used, so the
first value after reset is not specified. ``ts(t)`` means the count in
cycle *t*, and ``ts(t + n) = ts(t) + n``.

Position log
~~~~~~~~~~~~

Each gyro sample writes one 128-bit entry:

=============  ==========================================
Bits           Field
=============  ==========================================
[31:0]         ``ts`` of the gyro handshake
[47:32]        lens x (``LENS`` in the handshake cycle)
[63:48]        lens y
[84:64]        ``A[0]`` after this sample
[105:85]       ``A[1]``
[126:106]      ``A[2]``
[127]          0
=============  ==========================================

``LENS`` in the handshake cycle holds the Hall sample taken before that
cycle. Entry *n* (counted from 0 after reset, modulo 512) is stored in log
SRAM *n* mod 2 at address (*n* / 2) mod 256. The log keeps the count of
valid entries, which is min(samples since reset, 512) and is readable in
``STATUS``. Entries from before a reset are never used.

Line timing and the coordinate stream
--------------------------------------

Normal operation
~~~~~~~~~~~~~~~~

The resampler pulses ``line_blank`` with the next row's index in
``line_row``, usually at the start of horizontal blanking. The block finds
the camera's position at that row's exposure time in the log, computes the
residual shift and roll, interpolates the distortion mesh at the row into
the idle half of the warp line, and raises ``line_ready``. The resampler then
pulses ``line_start`` and the block streams the row: ``coord_valid`` is high
for ROW_WIDTH / LANES consecutive cycles, two pixels a cycle with two lanes,
and ``coord_last`` marks the last beat. There is no ready, and no gap.

================================  ==============================================
Figure                            Bound
================================  ==============================================
``line_blank`` to ``line_ready``  at most 400 cycles (``warp_ready_cycles``, the
                                  cycle of the first high ``line_ready`` less the
                                  cycle of ``line_blank``)
``line_start`` to first beat      at most 14 cycles (``first_pair_cycles``, the
                                  cycle of the first ``coord_valid`` less the cycle
                                  of ``line_start``)
8K row, first beat to last        3,840 cycles inclusive (``row_cycles_8k``)
================================  ==============================================

Rules
~~~~~

- A ``line_blank`` is taken when no preparation is running and the compute
  domain is out of reset. A preparation runs from the cycle after its
  ``line_blank`` up to the cycle before ``line_ready`` rises, so a
  ``line_blank`` in the cycle in which ``line_ready`` rises is taken. Taking
  it clears ``line_ready`` from the next cycle and starts a new
  preparation. A ``line_blank`` during a preparation is ignored and sets
  ``STATUS.blank_overrun``.
- ``line_blank`` may come while the previous row is still streaming. The
  preparation writes the half that is not being read.
- A ``line_start`` is taken when no row is streaming, including the cycle
  after ``coord_last``; otherwise it is ignored and sets
  ``STATUS.start_overrun``.
- If ``line_ready`` is high when ``line_start`` is taken, the halves swap,
  ``line_ready`` falls from the next cycle and the prepared row streams with
  the values that its preparation computed.
- Otherwise the row is an identity row. This happens after a compute reset
  that cut a preparation, or when the resampler starts a row too early. The
  lanes send pixel *x* of row *R* as (*x* x 64, *R* x 64), ``line_identity``
  is high with each of its beats, and ``IDENTITY_COUNT`` counts it. *R* is
  the ``line_row`` of the last ``line_blank`` taken before the cycle of
  ``line_start`` (0 after reset) and the width is ``ROW_WIDTH`` as it stands
  at ``line_start``. A preparation
  still running goes on and raises ``line_ready`` when it is done.
- The registers that a row uses (residual and geometry groups below) are
  copied when its ``line_blank`` is taken. A write acknowledged before that
  cycle is used, and one still in progress may or may not be.

Residual at the row's exposure time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a ``line_blank`` taken in cycle *b* with row *R*, the row uses the *n*
newest entries of the gyro samples taken in cycles up to and including *b*,
oldest *e*\ :sub:`0` to newest *e*\ :sub:`n-1`, where *n* is the log count
in that cycle but at most 448. The 64 oldest entries of a full log are left
out because gyro samples taken during the preparation overwrite them (at
most one in every two cycles). The time stamps of the entries used must span
less than 2^31 cycles (1.95 s), which holds while gyro samples keep coming. The exposure time is
``t = ts(b) - EXPOSURE_DELAY`` modulo 2^32, and ``d(e) = ts(e) - t`` is read
as a signed 32-bit number.

.. code-block:: text

   if n = 0:                    lens = 0, A = 0 (zero residual)
   else if d(e0) >= 0:          values of e0
   else if d(e[n-1]) <= 0:      values of e[n-1]
   else:
       j  = largest index with d(e[j]) <= 0
       g  = ts(e[j+1]) - ts(e[j])
       f  = ((((t - ts(e[j])) * 2^17) / g) + 1) >> 1          (integer division, 0..65536)
       v  = v(e[j]) + (((v(e[j+1]) - v(e[j])) * f + 2^15) >>> 16)
            for each of lens x, lens y, A[0], A[1], A[2]

From these values and the row's copies of the registers:

.. code-block:: text

   dec_x  = sat22((lens_x * LENS_GAIN_X + 2^9) >>> 10)
   dec_y  = sat22((lens_y * LENS_GAIN_Y + 2^9) >>> 10)
   sh_x   = sat22(((A0 * ANGLE_GAIN_X + 2^9) >>> 10) - dec_x)
   sh_y   = sat22(((A1 * ANGLE_GAIN_Y + 2^9) >>> 10) - dec_y)
   phi    = clamp((A2 * ROLL_GAIN + 2^15) >>> 16, -16384, 16384)     (Q1.15 radians)

   p2     = (phi * phi + 2^14) >>> 15
   p3     = (p2 * phi + 2^14) >>> 15
   sin    = clamp(phi - ((p3 * 5461 + 2^14) >>> 15), -32767, 32767)
   p4     = (p2 * p2 + 2^14) >>> 15
   cos    = clamp(32768 - ((p2 + 1) >>> 1) + ((p4 * 1365 + 2^14) >>> 15), -32767, 32767)

   yr     = R - CY
   term_x = sat22(CX * 64 + sh_x - ((yr * sin + 2^8) >>> 9))
   term_y = sat22(CY * 64 + sh_y + ((yr * cos + 2^8) >>> 9))

At roll 0 the cosine rounds to 32,768 and is saturated to 32,767.

Decentered mesh row and column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mesh has 25 rows by 33 columns of nodes, ``STEP_Y`` rows and ``STEP_X``
pixels apart. The row is looked up at its decentered position:

.. code-block:: text

   v  = R * 64 + dec_y
   q  = v * INV_STEP_Y                      (exact, signed)
   i  = q >>> 32,  fv = (q >>> 16) mod 65536
   if i < 0:       i = 0,  fv = 0
   if i > 23:      i = 23, fv = 65536

The lens decenter in x shifts every warp-line node by the same amount:

.. code-block:: text

   qx = dec_x * INV_STEP_X
   k  = qx >>> 32,  fu = (qx >>> 16) mod 65536
   for node c = 0 .. 32:
       j = c + k, fu_c = fu
       if j < 0:   j = 0,  fu_c = 0
       if j > 31:  j = 31, fu_c = 65536

Warp line
~~~~~~~~~

Node (*r*, *m*) of the mesh (row *r*, column *m*) is a displacement pair
{dy, dx} in 8.8. For node *c* the cell (*i*, *j*) is interpolated, each
component alike:

.. code-block:: text

   lerp(a, b, f) = a + (((b - a) * f + 2^15) >>> 16)
   top  = lerp(N(i, j),   N(i, j+1),   fu_c)
   bot  = lerp(N(i+1, j), N(i+1, j+1), fu_c)
   D[c] = lerp(top, bot, fv)

Warp-line entry *c* (0 to 31) of the idle half holds {D[c+1].dy, D[c+1].dx,
D[c].dy, D[c].dx}, D[c].dx in bits [15:0].

Lanes
~~~~~

Beat *k* (0 to ROW_WIDTH / LANES - 1) carries pixels *x* = LANES * *k* + *l*
in lane *l*. With the row's copies of the registers:

.. code-block:: text

   s   = min(x / STEP_X, 31)                 (integer division, 31 if STEP_X is 0)
   o   = x - s * STEP_X
   fx  = min((o * RECIP_X + 2^7) >> 8, 65536)
   Dx  = lerp(D[s].dx, D[s+1].dx, fx)
   Dy  = lerp(D[s].dy, D[s+1].dy, fx)
   xr  = x - CX
   X   = sat22(term_x + ((xr * cos + 2^8) >>> 9) + ((Dx + 2) >>> 2))
   Y   = sat22(term_y + ((xr * sin + 2^8) >>> 9) + ((Dy + 2) >>> 2))

``STEP_X`` and ``ROW_WIDTH`` must be multiples of LANES, and ROW_WIDTH at
most 8,192. A ROW_WIDTH of 0 gives a row with no beats, which is otherwise
started like any other and streams for as long as a row of one beat. With
the reset values (8K, STEP_X 240) segment *s* covers pixels 240 *s* to
240 *s* + 239.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, waits for
``reg_ack``, drops ``reg_req``, and waits for ``reg_ack`` to fall before the
next request. ``reg_ack`` rises only after the access has been performed.
For a read, ``reg_rdata`` is valid from the rise of ``reg_ack`` until it
falls; for a write it is 0. Addresses that are not listed read 0 and
ignore writes, and are acknowledged like any other.

Registers
~~~~~~~~~

Unused bits read 0. Reset values apply after a compute reset. Offsets,
gains and coefficients are signed. ``EXPOSURE_DELAY``, ``LEAK_SHIFT``,
``CENTER``, ``ROW_WIDTH``, ``STEP``, the INV and RECIP values and the mesh
addresses are unsigned.

======  ==================  ======  ====================  =====================================
Addr    Name                Access  Reset                 Fields
======  ==================  ======  ====================  =====================================
0x0000  ID                  RO      0x524F4953
0x0001  CONFIG              RO      see below             [3:0] LANES, [7:4] REVISION
0x0002  CTRL                RW      0                     [0] servo_enable
0x0003  STATUS              RO/W1C  0                     [0] blank_overrun (W1C), [1]
                                                          start_overrun (W1C), [2] line_ready,
                                                          [3] preparing, [4] streaming,
                                                          [5] servo_saturated (W1C, revision
                                                          1), [25:16] log count
0x0004  ROW_COUNT           RO      0                     [15:0] rows started, wrapping
0x0005  IDENTITY_COUNT      RO      0                     [15:0] identity rows, wrapping
0x0008  ANGLE_0             RO      0                     ``A[0]``, sign-extended
0x0009  ANGLE_1             RO      0                     ``A[1]``
0x000A  ANGLE_2             RO      0                     ``A[2]``
0x000B  LENS                RO      0                     [15:0] x, [31:16] y
0x0010  GYRO_OFFSET_0       RW      0                     [15:0]
0x0011  GYRO_OFFSET_1       RW      0                     [15:0]
0x0012  GYRO_OFFSET_2       RW      0                     [15:0]
0x0013  LEAK_SHIFT          RW      0                     [3:0] axis 0, [7:4] axis 1, [11:8] axis 2
0x0014  TARGET_GAIN_X       RW      0                     [15:0]
0x0015  TARGET_GAIN_Y       RW      0                     [15:0]
0x0020  COEF_X              RW      0                     15 words, 0x0020 + 5s + n holds
                                                          c[0][s][n], [17:0]
0x0030  COEF_Y              RW      0                     15 words, 0x0030 + 5s + n holds
                                                          c[1][s][n]
0x0040  EXPOSURE_DELAY      RW      0                     [31:0] cycles
0x0041  LENS_GAIN_X         RW      0                     [15:0]
0x0042  LENS_GAIN_Y         RW      0                     [15:0]
0x0043  ANGLE_GAIN_X        RW      0                     [15:0]
0x0044  ANGLE_GAIN_Y        RW      0                     [15:0]
0x0045  ROLL_GAIN           RW      0                     [15:0]
0x0046  CENTER              RW      CX 3840, CY 2160      [12:0] CX, [28:16] CY, unsigned
0x0047  ROW_WIDTH           RW      7680                  [13:0] pixels
0x0048  STEP                RW      STEP_X 240, STEP_Y    [8:0] STEP_X, [24:16] STEP_Y
                                    180
0x0049  INV_STEP_X          RW      279,620               [23:0], round(2^32 / (STEP_X x 64))
0x004A  INV_STEP_Y          RW      372,827               [23:0], round(2^32 / (STEP_Y x 64))
0x004B  RECIP_X             RW      69,905                [17:0], round(2^24 / STEP_X)
0x1000  MESH                RW      (not reset)           node (r, m) at 0x1000 + 64r + m for
                                                          r 0 to 24, m 0 to 32. [15:0] dx,
                                                          [31:16] dy
======  ==================  ======  ====================  =====================================

``CONFIG`` reads LANES (2) in bits [3:0] and the revision of the register
map in bits [7:4]. Releases 1.0 to 1.2 are revision 0 and read 0x02.
Release 1.3 is revision 1 and reads 0x12. A driver reads ``REVISION``
before it uses ``STATUS.servo_saturated``, which reads 0 in revision 0.

Writing 1 to a W1C bit of ``STATUS`` clears it, and writing 0 leaves it.
If the flag's event comes in the compute cycle in which the clearing write
is performed, the flag stays set, so no event is lost. A compute reset
clears every flag.

Registers 0x0010 to 0x0015 and 0x0020 to 0x003E form the servo group,
0x0040 to 0x004B the residual and geometry group. Mesh addresses with *m*
above 32 or *r* above 24 are unlisted. The INV and RECIP values are
programmed by software because they need a division. The reset values suit
an 8K row and a 240 by 180 mesh.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

- Servo group writes wait while a Hall computation runs and are performed
  between computations, so a computation uses one set of coefficients and
  gains. A computation runs from the cycle after its Hall handshake up to
  the cycle before ``act_valid`` rises, and a command that waits on a
  stalled actuator stream holds up no write. A gyro sample taken while a
  write to ``GYRO_OFFSET`` or ``LEAK_SHIFT`` is in progress may use the old
  or the new value; one taken after the acknowledge uses the new value.
- Residual and geometry group writes are copied at the next ``line_blank``
  taken (see `Rules`_). Streaming rows keep their copies.
- A mesh access waits while a preparation is reading the mesh, and is then
  performed and acknowledged. A mesh write acknowledged before a
  ``line_blank`` is taken is used by that row's warp line, and one
  acknowledged later may or may not be. Rewriting a word replaces it.
- A clearing write to ``STATUS`` that meets a Hall computation, judged for
  each computation with a clamp: if its Hall handshake comes after the
  write's acknowledge, ``servo_saturated`` ends set; if its ``act_valid``
  rose before the write's request, the flag ends clear; otherwise it may
  end either way. A clearing write that a register reset cuts before its
  acknowledge has been performed before the release or not at all, so a
  computation whose Hall handshake comes after the release sets the flag
  again if it clamps.
- Reads of live values (``STATUS``, ``ANGLE``, ``LENS``, counts) return the
  value in some cycle between request and acknowledge. ``STATUS`` and the
  counts show an event at the pins from at most three cycles after it.
  Between back-to-back preparations, for example, ``STATUS.preparing``
  reads 0 for one cycle.
- The log's write and the residual unit's reads never conflict at the
  ports: a row uses exactly the entries given in `Residual at the row's
  exposure time`_.
- The warp line's halves: the lanes read only the half of the streaming row
  and a preparation writes only the other.

Resets
------

Each reset is asserted asynchronously at the pin and released through a
synchronizer in its own domain. Hold each reset low for at least four cycles
of its own clock.

Compute reset alone (``rst_n``)
  Every compute-domain register returns to its reset value: angles, lens,
  filter states, the log count, the time base, line state, counters and all
  registers of the map. The SRAM contents (log, mesh, warp line) are kept
  but the log's entries are no longer valid. From the assertion until the
  first cycle after the release has passed the synchronizer (at most four
  cycles), ``gyro_ready``, ``hall_ready``, ``act_valid``, ``coord_valid``,
  ``coord_last``, ``line_ready`` and ``line_identity`` are low and
  ``line_blank`` and ``line_start`` are ignored. A row being streamed is cut
  short. A register access waits and is performed and acknowledged after the
  release. ``reg_ack`` never falls while ``reg_req`` is high. An access that
  was acknowledged before the reset is not repeated, and the reset then
  clears whatever it wrote. An access that the reset caught before its
  acknowledge is performed again after the release.

Register reset alone (``reg_rst_n``)
  ``reg_ack`` and ``reg_rdata`` go low at the assertion. The compute domain
  keeps running and keeps every register. An access that the compute side
  had already taken is completed there, but not acknowledged at the pins.
  After the release the port passes no new request to the compute side
  until it has seen the compute side idle with its acknowledge low, so a
  request made in the first cycle after the release is performed and
  acknowledged normally.

Both resets overlapping
  Each domain behaves as it does under its own reset. After the compute
  reset the compute side raises a restart level, which the register side
  echoes back once it is out of reset, and the compute side takes no access
  until it has seen the echo rise and then fall. A request made in the first
  register cycle after both resets have ended is therefore acknowledged
  within a bound that depends on which reset ends last. The bound counts
  rising edges of ``reg_clk`` after the later release, up to and including
  the edge on which ``reg_ack`` rises. It applies to accesses that do not
  wait for a Hall computation or a preparation (see `Where accesses meet`_).

  =====================  =====  =================================================
  Released last          Bound  Made up of (``reg_clk`` edges)
  =====================  =====  =================================================
  ``reg_rst_n``          11     3 to leave reset, 1 to raise the echo, 3 for the
                                restart to fall and the echo to follow, 4 for the
                                access and its acknowledge
  ``rst_n``              14     1 passed while the compute reset is released,
                                3 times 3 for the echo to fall, rise and fall
                                again, 4 for the access and its acknowledge
  =====================  =====  =================================================

  Each crossing of the restart or the echo takes two synchronizer edges and
  one edge of the echo register. The compute side answers within three
  ``clk`` cycles, which is less than one register cycle. The access itself
  takes six ``clk`` cycles (two for the synchronized echo, then take, decode,
  perform and acknowledge), seven when the control branch has stopped in
  the meantime, and can therefore end past one more register edge
  before its acknowledge passes the two-stage synchronizer and sets
  ``reg_ack``. The larger bound for ``rst_n`` comes from the worst phase of
  the handshake. While the compute side is still in reset with the register
  side running, the restart and the echo keep cycling, and the compute reset
  can end just after the restart has fallen, so that a whole cycle is still
  needed.

  For a reset alone the bound counts from its release. It is 14 edges for
  ``rst_n`` alone, made up as in the table, and 8 for ``reg_rst_n`` alone,
  which has no restart to wait for: 3 to leave reset, 1 to raise the
  request and 4 for the access and its acknowledge. The register side's
  copy of the compute reset, which holds back ``reg_ack``, is released two
  ``reg_clk`` edges after ``rst_n``, well before the restart ends, and adds
  nothing to these bounds.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so the reset
pins act directly and a domain leaves reset in the first cycle after its
pin is released. A ``line_blank`` or ``line_start`` in the cycle of the
release is already taken, because the line inputs are registered before
they are judged. Every clock gate is opened by ``scan_en``. Full scan
with the scan ports is described in the plan.
