Correlation of the flow's timing with sign-off
==============================================

On release build 8 the eco stage ended with -0.072 ns of setup slack at the slow corner on the base revision and -0.156 ns on the guard revision. Sign-off read +0.065 ns (release build 8, signoff-13) and +0.055 ns (guard-signoff-3) on the same databases. The flow times cells with the kit's Liberty 0.1.4, and those two sign-off runs used the platform's copy, 0.1.3. We split the gap into a library share, an extraction share and what is left.

Runs
----

* Sign-off with the old library is read from the report.json and sta.tsv of release build 8, signoff-13 and of guard-signoff-3.
* Sign-off with the kit library on release build 8 is ``signoff run signoff/ortho_engine.toml --only slack -j 4 --out OUT`` and ``signoff run signoff/ortho_engine_eco.toml --only slack -j 4 -D base_db=build/final/ortho_engine.odb --out OUT``, run on a clone of commit 0c9703f with build/ pointing at release build 8. Its signoff/libraries.toml and the two configurations that include it are those of commit 62f6857.
* The script columns are scripts/correlation.tcl on the same final databases, driven by scripts/correlation.sh once for each revision, at the slow, fast and typical corners.

.. code-block:: text

   scripts/correlation.sh DB FLOW_SPEF_DIR SIGNOFF_RUN OUT_DIR slow fast typical

The script reads one corner's Liberty, the database and the SPEF, then sets ``::clock_tree_built 1``, sources flow/constraints/func.sdc and reads the SPEF again, as sign-off's sta.tcl does. It fails on any loaded net without parasitics. OpenSTA lists 776 unannotated drivers on the base and 748 on the guard, and none of them has a load. On the base they are the 16 unread fill_tdata bits and the spare cells' outputs. The worst setup and hold slack are taken over all path groups. In every run below that worst is also sign-off's setup and hold item, since no output port, recovery or removal check is worse.

Results
-------

Columns are (a) sign-off with the old library, (b) sign-off with the kit library, (c) the script with the kit library and sign-off's SPEF, (d) the script with the kit library and the eco stage's SPEF and (e) the script with the old library and sign-off's SPEF. The eco column is the stage's last report (eco.log for the base, guard_route.log for the guard). All figures are in ns.

========  ===========  ======  ======  ======  ======  ======  ======
revision  check        \(a)    \(b)    \(c)    \(d)    \(e)    eco
========  ===========  ======  ======  ======  ======  ======  ======
base      slow setup   +0.065  -0.072  -0.072  -0.072  +0.065  -0.072
base      slow hold    +0.184  +0.148  +0.148  +0.148  +0.184  +0.148
base      fast setup   +2.147  +2.084  +2.084  +2.084  +2.147  +2.057
base      fast hold    +0.080  +0.054  +0.054  +0.054  +0.080  +0.054
base      typ setup    +1.625  +1.545  +1.545  +1.545  +1.625  \-
base      typ hold     +0.140  +0.107  +0.107  +0.107  +0.140  \-
guard     slow setup   +0.055  -0.082  -0.082  -0.082  +0.055  -0.156
guard     slow hold    +0.184  +0.148  +0.148  +0.148  +0.184  +0.148
guard     fast setup   +2.146  +2.083  +2.083  +2.083  +2.146  +2.056
guard     fast hold    +0.081  +0.056  +0.056  +0.056  +0.081  +0.056
guard     typ setup    +1.623  +1.546  +1.546  +1.546  +1.623  \-
guard     typ hold     +0.142  +0.107  +0.107  +0.107  +0.142  \-
========  ===========  ======  ======  ======  ======  ======  ======

Column (c) equals (b) and column (e) equals (a) to the sixth decimal in every row, so the script reproduces sign-off. In (b) the worst setup path at the slow corner is ``u_strip.fill_next[1]_reg/Q`` to ``u_strip.g_bank[4].u_sram.u_macro/A_WEN`` on both revisions. At the fast and typical corners it is ``lreq_ready`` to ``lreq_data[2]_reg/D`` on both.

Shares of the gap
-----------------

Each share is the change in slack from sign-off's setting to the flow's. The library share is (b) minus (a), the extraction share is (d) minus (c), and what is left is the eco figure minus (d).

========  ===========  =======  ==========  ==========  ======
revision  check        library  extraction  left        total
========  ===========  =======  ==========  ==========  ======
base      slow setup   -0.137   0.000       0.000       -0.137
base      slow hold    -0.036   0.000       0.000       -0.036
base      fast setup   -0.063   0.000       -0.027      -0.090
base      fast hold    -0.025   0.000       0.000       -0.026
guard     slow setup   -0.137   0.000       -0.074      -0.211
guard     slow hold    -0.036   0.000       0.000       -0.036
guard     fast setup   -0.063   0.000       -0.027      -0.090
guard     fast hold    -0.025   0.000       0.000       -0.025
========  ===========  =======  ==========  ==========  ======

Extraction accounts for nothing. The eco stage's after_slow, after_fast and after_nominal SPEF hold the same nets, resistances and capacitances as sign-off's slow, fast and typical SPEF, line for line from the first ``*D_NET`` on, with the same capacitance unit (1.12, 0.88 and 1 pF). Only the name map differs, by the filler cells that the final stage adds.

The library share is all in the standard cells. We ran the script by hand on the base with mixed Liberty at the slow and fast corners. With the kit's cells and the platform's SRAM views the base reads -0.072 ns at the slow corner and +2.084 ns at the fast one, and with the platform's cells and the kit's SRAM views it reads +0.065 and +2.147 ns. The two releases' SRAM views differ only in how one max_capacitance is written.

What is left comes from the flow's own reading of the SDC. On the guard revision the eco stage's worst path is ``u_regs.bus_addr[0]_reg`` to ``u_regs.read_core[1]_reg/D``, which the flow bounds with its 0.5 ns crossing margin. Sign-off with the kit library has +0.344 ns there, 0.500 ns more than the flow's -0.156 ns. At the fast corner the flow's input delay on ``lreq_ready`` starts at 4.855 ns against sign-off's 4.828 ns on the base (4.856 against 4.830 ns on the guard), because the reference register has another clock arrival.

The eco stage's after_timing_fast.rpt on the base:

.. code-block:: text

                               0.955    0.955   clock network delay (propagated)
                               3.900    4.855 v input external delay

The fast corner's setup.rpt of sign-off with the kit library on release build 8:

.. code-block:: text

                       0.0221    0.0016    0.9277 ^ u_rpc.u_norm.g_term[17].g_buffered.copy[9]_reg/CLK (sg13g2_sdfrbpq_1)
                                 3.9000    4.8277 v input external delay

Open and unchecked
------------------

* With the kit library neither revision passes sign-off's slack check. The base misses by 0.072 ns at one endpoint and the guard by 0.082 ns, with 3 endpoints short and 0.120 ns in all.
* Sign-off picks the reference register at each corner on its own (``u_rpc.u_norm.g_term[17].g_buffered.copy[9]_reg`` for clk_core at the fast corner). The eco stage writes no effective SDC, so its register was not named, and the 27 ps is read from the path reports only.
* The shift mode was not measured.
