Run timer-1
===========

The run compared the flow's timer with signoff on the signed-off database of
run vt-3 (``final.odb`` and the SPEF of ``flow/route_spef.tcl``) and with
signoff's reports of that database (``timing/func/SS`` and ``timing/func/FF``,
which list every endpoint's slack and every register's clock arrival). The
flow's timer was loaded as ``flow/eco_vt.tcl`` loads it: one session with the
``ss`` and ``ff`` corners, ``flow/libraries.tcl``, then the SPEF for each
corner. For the full report of one path that signoff's reports leave out,
one session a corner was also loaded in signoff's order (its Liberty files,
the SPEF read before the constraints). It gave signoff's worst slack at SS
exactly (+6.51 ps setup, +13.37 ps hold).

Cause
-----

The two tools compute the same delays. The flow's SPEF and signoff's SS
parasitics differ only in their date line, and with them the flow's timer
gives every one of the 14,334 register clock arrivals at SS within 0.001 ps
of signoff's, and every register-to-register setup slack at SS exactly. The
gated register ``g_lane[0].u_lane.g_middle[1].slot[81]`` has 321.31 ps of
early and 370.82 ps of late arrival at SS in the flow, whose midpoint is
signoff's 346.07 ps. The 319.5 ps quoted against it in the README is
signoff's figure for that register on route-4's database, not on vt-3's.
The Liberty views that signoff rewrites (the ``when`` condition of the
clock gates' CLK to GCLK arc) change no rising clock arrival here.

The differences come from two places.

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` in the constraints picks when they are read.
``flow/libraries.tcl`` read the constraints before the stage read its SPEF,
so the register was picked on bare pin loads. It was
``g_lane[1].u_lane.g_decoder[1].u_decoder.samples[101]``, whose routed
arrival at SS lies 14.5 ps after the mean (398.72 against 384.22 ps midway).
Signoff reads its SPEF first and picked
``g_lane[3].u_lane.g_decoder[1].u_decoder.samples[33]`` (384.22 ps). Every
``clk_core`` port path moved by the difference of the two registers' late
arrivals for setup, 16.86 ps, and of their early arrivals for hold, 12.15 ps
(``clk_recon``, 1.58 and 0.11 ps). Input paths were pessimistic and output
paths optimistic by that much. The register cannot be replaced later in
the session, because ``/opt/signoff/sdc.tcl``, which the constraints source,
refuses a second input delay with another reference pin.

The port skew figure of ``flow/eco_vt.tcl`` took each port register's late
arrival at SS and measured it from the mean of those 1,318 arrivals. Signoff
takes each register's arrival midway between its early and late latency at
one corner, and measures it from the mean over every register of the clock
(13,070 for ``clk_core``). The port registers' own mean lies 11.8 ps before
that of all registers (372.46 against 384.22 ps at SS, midway), and late
arrivals lie about 7% after the midway ones. Together they put the flow's
mean 13.4 ps after signoff's and the gated register 11.3 ps nearer to it.

A third difference remains at FF. The FF view of the RVT ``SIMPLE`` cells is
a later release (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``) whose ``XOR2``,
``XNOR2`` and ``HA`` cells have a non-unate arc besides the two conditional
arcs of the SS view. A session with both corners builds its timing graph
from the SS view and drops that arc at FF:

.. code-block:: text

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R B -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

Signoff times each corner in a session of its own and keeps it. On the hold
path to ``g_lane[0].u_lane.g_decoder[0].u_decoder.samples[5]`` the cell
``_063423_`` (``XNOR2x2_ASAP7_75t_R``) takes 37.89 ps in the flow's session
and 32.01 ps in a session of the FF corner alone, and the endpoint has
5.88 ps more hold slack in the flow than in signoff's FF report. Each of the
785 FF endpoints (setup and hold, ports aside) where the flow is more than
0.5 ps above signoff has such a cell on one of its 20 worst paths.

Fix
---

``flow/libraries.tcl`` now reads the file named in ``routed_parasitics``
for both corners before the constraints, when the caller sets that
variable, so a routed stage picks the reference register on its routed
clock tree. The routed stages (``flow/eco.tcl``, ``flow/eco_vt.tcl``,
``flow/route_spef.tcl`` and ``flow/final.tcl``) set it before they source
the file, and the Liberty views read their SPEF before the constraints for
the same reason. Reading the SPEF a second time after the constraints
changed no endpoint's slack at either corner, so the stages need no read of
their own. The stages before routing do not set the variable and run as
before.

``flow/timing_report.tcl`` finds the port registers as signoff counts them
(1,318 for ``clk_core`` and 1,248 for ``clk_recon``, the same registers),
gives a register's arrival midway between early and late at one corner, and
adds to the stage summary the worst slack at each corner and the port
registers' largest distance from the mean at SS and FF. The port skew pass
of ``flow/eco_vt.tcl`` can use these in place of its own register search
and late arrivals. On route-4's ECO database, whose clock buffers route-4's
swap stage left as they were, the new summary gives 64.6 ps of port skew at
SS with ``slot[81]`` farthest and 38.7 ps at FF, which are signoff's figures
for route-4. The swap stage's own measure had given 66.7 ps there.

With the fix, the flow's figures on the vt-3 database are these:

.. code-block:: text

   worst slack max ss 6.51
   worst slack min ss 13.37
   worst slack max ff 200.77
   worst slack min ff 3.40
   port clock spread clk_core ss 38.7 mean 384.2 1318 registers farthest block_data[97]$_DFF_P_/CLK
   port clock spread clk_core ff 30.3 mean 227.4 1318 registers farthest pal_index[0]$_SDFF_PP0_/CLK
   port clock spread clk_recon ss 11.6 mean 202.2 1248 registers farthest u_stream_in.write_pointer[2]$_SDFF_PP0_/CLK

Swap stage on the new measure
-----------------------------

The port skew pass of ``flow/eco_vt.tcl`` was changed in a copy to take its
registers from ``port_registers``, their arrivals from
``register_clock_arrival`` and the mean over every register of the clock.
The mean is kept up to date from the registers below each swapped buffer,
because a full measure takes 10 to 20 s. The copy ran on route-4's ECO
database with the stage's settings (``VT_SKEW_SHARE`` 0.038) in 33 minutes
on 2 threads:

.. code-block:: text

   eco_vt: clk_core pass 1, 1318 port registers, mean 384.2 ps, largest distance 64.6 ps, 282 over 38.0 ps
   eco_vt: clk_core pass 2, 1318 port registers, mean 384.0 ps, largest distance 56.9 ps, 2 over 38.0 ps
   eco_vt: clk_core pass 3, 1318 port registers, mean 384.2 ps, largest distance 47.6 ps, 2 over 38.0 ps
   eco_vt: clk_core after, mean 384.3 ps, largest distance 38.7 ps, 2 over 38.0 ps
   eco_vt: 25 clock buffers given another flavour for port skew

Its closing summary, which measures the mean afresh, gave the same mean and
38.7 ps of port skew at SS, 30.3 ps at FF, +5.99 ps of setup at SS and
+3.40 ps of hold at FF. That database was not extracted again or signed off.

Request path side by side
-------------------------

The setup path from ``req_x[7]`` to the read address of index macro 3 at SS,
from ``report_checks -format full_clock_expanded``. The data path and the
macro's clock are the same cell for cell in all three reports, and only the
reference register's late arrival differs:

.. code-block:: text

   flow, before:
     427.09 ^ g_lane[1].u_lane.g_decoder[1].u_decoder.samples[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     877.09 v input external delay
    1271.32 v g_store_bank[3].u_index_store.u_sram.u_macro/raddr_in[5] (fakeregfile_64x64)
      -2.00   slack (VIOLATED)
   flow, after:
     411.58 ^ event_lines[308]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     861.58 v input external delay
    1255.80 v g_store_bank[3].u_index_store.u_sram.u_macro/raddr_in[5] (fakeregfile_64x64)
      13.51   slack (MET)
   signoff (setup.rpt, ns):
     0.4102 ^ g_lane[3].u_lane.g_decoder[1].u_decoder.samples[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.8602 v input external delay
     1.2545 v g_store_bank[3].u_index_store.u_sram.u_macro/raddr_in[5] (fakeregfile_64x64)
     0.0149   slack (MET)

The gated register's clock at SS, in the flow's session (signoff records
only the midpoint, 346.069 ps):

.. code-block:: text

   min:  321.31 ^ g_lane[0].u_lane.g_middle[1].slot[81]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   max:  370.82 ^ g_lane[0].u_lane.g_middle[1].slot[81]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Before and after
----------------

Flow before is the committed set-up and the swap stage's own measure, flow
after the set-up of this run, on the same database. The index macro rows
are the worst path to that pin (from ``req_x[7]`` for setup and ``req_x[9]``
for hold in signoff). Times in ps.

============================================ ============ ============ ============
Figure                                       Flow before  Flow after   Signoff
============================================ ============ ============ ============
``slot[81]`` clock arrival at SS             370.82       346.07       346.07
Mean for port skew, ``clk_core`` at SS       397.65       384.22       384.22
``slot[81]`` distance from the mean at SS    -26.82       -38.15       -38.15
``slot[81]`` distance from the mean at FF    not measured -26.66       -26.66
Port skew of ``clk_core`` at SS              43.96        38.7         38.65
Port skew of ``clk_core`` at FF              not measured 30.3         30.35
Port skew of ``clk_recon`` at SS             16.30        11.6         11.62
Index macro 3 ``raddr_in[5]``, setup at SS   -2.00        +13.51       +14.86
Index macro 3 ``raddr_in[5]``, setup at FF   +195.78      +200.77      +200.68
Index macro 3 ``raddr_in[5]``, hold at SS    +115.54      +102.71      +103.39
Index macro 3 ``raddr_in[5]``, hold at FF    +41.61       +37.84       +38.01
Worst setup at SS                            -2.00        +6.51        +6.51
Worst hold at SS                             +13.37       +13.37       +13.37
Worst hold at FF                             +3.40        +3.40        +3.40
============================================ ============ ============ ============

Every endpoint's slack in the flow, less signoff's (positive where the flow
is optimistic), by the start and end of signoff's worst path to it. There are
31,463 setup and 31,451 hold endpoints at each corner, of which 1,560 setup
and about 1,340 hold endpoints are reached from input ports and 1,047 are
outputs:

================ ================= ================ ================= ================= ================ ================
Check            Registers, before Inputs, before   Outputs, before   Registers, after  Inputs, after    Outputs, after
================ ================= ================ ================= ================= ================ ================
Setup at SS      0.00              -16.86 to -1.58  +1.58 to +16.86   0.00              -1.35 to -0.10   +0.10 to +1.35
Hold at SS       0.00              +0.11 to +12.15  -12.15 to -1.27   -0.43 to 0.00     -0.69 to -0.08   +0.08 to +0.69
Setup at FF      0.00 to +9.03     -4.91 to -0.64   +0.67 to +4.91    0.00 to +9.03     -0.06 to +3.62   -0.08 to +0.06
Hold at FF       0.00 to +5.88     +0.48 to +3.70   -3.60 to -0.55    -0.14 to +5.88    -0.17 to +0.91   0.00 to +0.17
================ ================= ================ ================= ================= ================ ================

Remainder
---------

At SS the flow now differs from signoff only on port paths, because one
reference register serves both corners in the flow's session
(``event_lines[308]``, 0.33 ps after the SS mean, whose late arrival is
1.35 ps later than that of signoff's SS register). Setup on input paths is
up to 1.35 ps pessimistic and on output paths up to 1.35 ps optimistic. Hold
on input paths is up to 0.69 ps pessimistic and on output paths up to
0.69 ps optimistic. Register paths agree exactly, except seven hold
endpoints where the flow is up to 0.43 ps pessimistic.

At FF the flow is optimistic wherever a path passes an RVT ``XOR2``,
``XNOR2`` or ``HA`` cell, by up to 5.88 ps of hold and 9.03 ps of setup on
register paths and 3.62 ps of setup on input paths. On vt-3, 689 hold
endpoints are more than 0.5 ps optimistic, and the least signoff slack among
them is 12.66 ps. Other FF port paths agree within 0.2 ps. The port skew
figure agrees within 0.1 ps at SS and FF.

What was not checked
--------------------

The TT corner and the ``shift`` mode were not compared, because the flow
loads neither. The ECO and final stages were not run with this set-up, the
swap stage ran only as the copy above, and no database made with it was
signed off. The stages before routing still pick the reference register
without parasitics (the clock tree stage reads the constraints again before
it estimates them), and their reports were not compared with signoff. The
FF difference was measured but not removed, because a two-corner session
cannot hold the FF view's extra arc while the SS view lacks it.
