r16: the flow's final timing against sign-off
=============================================

The final report of the release 1.0 layout read a setup miss of 0.43 ns
(TNS -4.98 ns) at the slow corner in func and mbist, while sign-off passed
the same layout with +0.089 ns. The flow's two worst ends were::

    u_core.g_port[0].u_pack.g_word[21].bits[11]$_DFF_PN0_/SCD   29.66   30.09   -0.43 (VIOLATED)
    u_core.u_ph.u_mem/A_DIN[24]                                   12.58   12.64   -0.06 (VIOLATED)

We ran sign-off's timing alone on the 1.0 files (``signoff run
signoff/haramosh.toml --only timing``), which again gave setup
+0.089161 ns at ``A_DIN[27]``, +3.337 ns at the chain head from
``spi_csn`` and +0.101 ns at ``A_DIN[24]``. We then timed both ends in
the router and in sign-off's timer, changing one input at a time.

Cause
-----

The SDC, the case analysis on ``scan_en`` and ``test_mode``, the derates,
the uncertainty, the RC factors (x1.12 and x0.88) and clock reconvergence
pessimism were the same on both sides. Given sign-off's SPEF and the same
Liberty, the router's timer gave exactly what sign-off's timer gave on the
two ends (+3.017 and -0.021 ns). The difference lies in three inputs.

- Port nets. The flow's extraction ran with Liberty loaded, and then counts
  the metal of the pad and bond pad pins into each port net. ``spi_csn``
  carried 1.64 pF (nominal), where sign-off annotates no wire. The board
  driver (``sg13g2_buf_4``) took 2.02 ns to charge it instead of 0.25 ns,
  and the input pad 2.53 ns instead of 0.84 ns with its input slew of
  3.5 ns. This made up 3.47 of the 3.77 ns at the chain head, and the pad
  view below 0.28 ns of the rest. On the clock ports the same load sits in
  the common path, so CRPR takes most of it back.
- Cell views. The flow read the kit's standard cell Liberty, sign-off reads
  the flow platform's. The kit's newer release gives each input a
  capacitance range, and the timer loads late paths with its top, about 10%
  over the platform's value. This cost 0.12 ns at ``A_DIN[24]``.
- Extraction. On the nets that both extract, the router's extraction reads
  3.6% more capacitance than sign-off's (7% at the median net). This costs
  about 0.04 ns at ``A_DIN[24]`` and is not closed here.

A fourth difference is sign-off's own. It reads the kit's 1.08 V pad view
first and the platform's 1.35 V view (1.65 V at the fast corner) after it,
and the timer then computes every pad delay from the later file. Dropping
that file from sign-off's list moved the ``spi_csn`` pad from 0.561 to
0.843 ns with the same linked cell. The flow times pads with the view of
the corner's own supply, which we take to be right, so sign-off reads paths
through pads more optimistically than the flow by this amount.

Fix
---

- ``flow/final.tcl`` extracts the routed chip before it reads any Liberty,
  with each cut at the technology LEF's resistance (20 ohm on Via1 to
  Via4) in place of the database's 2 ohm, as sign-off does. ``spi_csn``
  now carries 0.019 pF of wire.
- The final report reads the platform's standard cell views. The stages
  keep the kit's views for their repairs (see below).

Results on the 1.0 layout
-------------------------

The flow's final stage, rerun on the 1.0 routed database, against sign-off
on the same layout (worst slack in ns over all checks of each mode and
corner, mbist equal to func):

========================  ========  ========  ========
mode, corner, check       before    after     sign-off
========================  ========  ========  ========
func, slow, setup         -0.430    +0.049    +0.089
func, slow, hold          +0.280    +0.290    +0.282
func, fast, setup         +3.080    +4.152    +4.285
func, fast, hold          +0.090    +0.097    +0.095
shift, slow, setup        +1.200    +3.488    +4.163
shift, slow, hold         +0.030    +0.202    +0.203
shift, fast, setup        +7.580    +8.193    +8.422
shift, fast, hold         +0.090    +0.097    +0.095
========================  ========  ========  ========

Hold now agrees within 8 ps. The worst setup end at the slow corner agrees
within 41 ps, which is the extraction gap. TNS is now 0. The other setup
rows run through pads, and sign-off's timer without the later pad view
comes close to the flow on them:

=====================================  ========  ===================  ========
end                                    flow      sign-off, own views  sign-off
=====================================  ========  ===================  ========
``spi_csn`` chain head, func, fast     +4.152    +4.171               +4.285
``irq_n``, shift, slow                 +3.488    +3.719               +4.167
=====================================  ========  ===================  ========

The 0.23 ns left at ``irq_n`` is the port net. The flow's extraction gives
it a wire from the pad pin to the port, which takes 0.62 ns into the 10 pF
board load, and sign-off annotates no wire there.

Rebuilds
--------

A rebuild in which every stage read the platform's cell views ended with
``A_DIN[11]`` of the phase memory 0.40 ns short in the final report (TNS
-2.35 ns), with 1,805 hold buffers against 2,629. The repairs had met the
kit's heavier pin loads, and that margin is what gave 1.0 its +0.089 ns at
sign-off. The stages therefore keep the kit's views. Giving the cuts the
LEF's resistance before the routed repair made no difference there (-0.77
against -0.71 ns after the repair), so it was also left out.

With the change as committed, no stage before ``final`` sees different
inputs, and a rebuild repeats the 1.0 layout up to the hold ECO.
``make THREADS=4 final`` from synthesis (commit 4ed7649) completed in
5.5 minutes. Its synthesis netlist and its DEF after detailed placement,
detailed routing, the hold ECO and the final stage are byte for byte
those of 1.0, and its final report is the "after" column above.

Not checked
-----------

- No sign-off run was made on a rebuilt layout.
- The routed repair and the hold ECO still extract with Liberty loaded, so
  they see the 1.6 pF on every port net. Port paths are long (setup) or
  helped by it (hold) there, and the final report and sign-off both show
  shift hold at inputs with 0.2 ns to spare.
- The bond pad's view has no capacitance, and sign-off counts no wire on
  the port nets, so the bond pad's own metal is not timed anywhere.
- The extraction gap of 0.04 ns on the worst path was measured but not
  closed.
