views: hand-off views of route-3
================================

We built the hand-off views from the final database of run route-3 and read
them back as the chip team would. ``make views`` ran on a read-only copy of
that database, with ``FINAL`` pointed at it and no flow stage rerun. It is
byte for byte the database that sign-off judged, without the ECO. It took
14 minutes at 4 threads: three corner sessions of about 1.5 minutes each
(extraction, SPEF, timing model), six mode sessions of about a minute each
(SDC, and in the first the netlist and the LEF abstract), and about 3.5
minutes for ``make views-check``.

Every view read cleanly. The LEF abstract and the three timing models
loaded in OpenROAD without a warning and agree on all 1,639 signal pins.
The netlist linked in OpenSTA with every loaded net annotated from the
SPEF, and the SDC of each mode and corner read without a warning::

   views_check: rme.lef 217350x155790 dbu, 1639 signal pins
   views_check: rme_SS.lib 1639 signal pins, as in rme.lef
   views_check: func  SS setup    -5.11 ps hold    18.66 ps
   views_check: func  TT setup   101.98 ps hold     6.61 ps
   views_check: func  FF setup   127.56 ps hold    -3.21 ps
   views_check: shift SS setup    99.62 ps hold    20.51 ps
   views_check: shift TT setup   421.56 ps hold    10.26 ps
   views_check: shift FF setup   593.68 ps hold    -0.09 ps

The route-3 record gives sign-off's figures only where slack failed, so
``signoff run signoff/rme.toml --only slack`` was run again on the same
database for the figures of every mode and corner. The views give the same
worst slack to within 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - ``func``
     - SS
     - -5.11 ps
     - -5.11 ps
     - 18.66 ps
     - 18.66 ps
   * - ``func``
     - TT
     - 101.98 ps
     - 101.98 ps
     - 6.61 ps
     - 6.61 ps
   * - ``func``
     - FF
     - 127.56 ps
     - 127.56 ps
     - -3.21 ps
     - -3.21 ps
   * - ``shift``
     - SS
     - 99.62 ps
     - 99.62 ps
     - 20.51 ps
     - 20.51 ps
   * - ``shift``
     - TT
     - 421.56 ps
     - 421.56 ps
     - 10.26 ps
     - 10.26 ps
   * - ``shift``
     - FF
     - 593.68 ps
     - 593.68 ps
     - -0.09 ps
     - -0.09 ps

The first attempt, with one SDC per mode written at SS, missed in two ways.
The functional figures at TT and FF were off by up to 6 ps (setup 97.86
and 121.72 ps, hold 9.95 and 0.42 ps). Each port budget names the register
whose clock arrival lies nearest the domain's mean, and the register chosen
at SS is not the one nearest the mean at TT and FF. The views therefore
hold one SDC per mode and corner, each written at its own corner, as
sign-off reads the constraints. In shift, hold at SS was 14.06 ps against
sign-off's 20.51 ps, on ``scan_in[2]``. The kit's ICG Liberty passes no
clock while ``SE`` is held high, so the gated registers dropped out of the
mean arrival and another reference register was picked. The sessions now
read the sequential Liberty from a copy without that arc's condition. With
both changes every figure matched.

The timing models are written from the functional SDC with
``set_driving_cell`` left out. With the drivers kept, the model's
``clk_core`` clock tree path at SS came out 5 ps longer (258.4 against
253.1 ps), which the chip would count on top of its own driver.

The check was seen to fail on each of four planted faults, each in a copy of
the views:

.. list-table::
   :header-rows: 1

   * - Fault
     - Line from ``make views-check``
   * - ``cmd_in_valid`` removed from the LEF
     - ``views_check: FAIL rme_SS.lib has 1639 signal pins, rme.lef 1638, or their names differ``
   * - SDC naming a pin that does not exist
     - ``Warning 363: rme_func_SS.sdc line 4990, pin 'u_no_such_register/D' not found.``
   * - Second half of the SPEF cut off
     - ``views_check: FAIL 29525 loaded nets without parasitics in rme_SS.spef, first clk_core``
   * - ``rme_shift_TT.sdc`` deleted
     - ``views_check: FAIL .../rme_shift_TT.sdc is missing or empty``

Not checked: the GDS is copied from the flow and not read back here
(sign-off's DRC and LVS read the same file). The timing models were not
used in a chip-level timing run, nor compared with flat timing of the
netlist at a top. They cover the functional mode only, and they list
``VDD`` and ``VSS`` as plain input pins. ``make views`` was not run after a
``make finish`` in a clean checkout.

Route-6
-------

``make views`` was run again on route-6's final database (the ECO's), on the
clone that built it, and ``make views-check`` read every view back without
a warning. The LEF and the three Liberty files agree on 1,639 signal pins.
Timed from the netlist, SPEF and SDC in OpenSTA:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Hold, views
     - Sign-off (setup, hold)
   * - func
     - SS
     - +0.06 ps
     - +24.56 ps
     - +0.06 ps, +24.6 ps
   * - func
     - FF
     - +106.95 ps
     - +3.06 ps
     - +106.9 ps, +3.1 ps
   * - shift
     - SS
     - +98.66 ps
     - +24.56 ps
     - +98.7 ps, +24.6 ps
   * - shift
     - FF
     - +592.36 ps
     - +3.06 ps
     - +592.4 ps, +3.1 ps

TT agreed as well (func +72.60 and +14.49 ps, shift +419.46 and
+14.49 ps).

Release 1.1
-----------

On the database of route-8, the release run, ``make views`` took 852 s at
4 threads and ``make views-check`` passed. The LEF abstract and the three
timing models agree on all 1,639 signal pins, and each mode and corner gives
sign-off's worst slack (route-8 sign-off in parentheses where it rounds
differently)::

   views_check: func  SS setup     6.14 ps hold    25.63 ps
   views_check: func  TT setup   129.21 ps hold    12.49 ps
   views_check: func  FF setup   173.58 ps hold     4.58 ps  (4.585)
   views_check: shift SS setup    49.43 ps hold    25.63 ps
   views_check: shift TT setup   390.24 ps hold    12.49 ps
   views_check: shift FF setup   581.40 ps hold     5.54 ps
