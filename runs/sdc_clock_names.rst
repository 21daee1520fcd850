..
   ----------------------------------------------------------------------
   sdc_clock_names.rst
   Regional clock names without brackets
   ----------------------------------------------------------------------

=====================================
Regional clock names without brackets
=====================================

The top's eight regional clocks were named ``gclk[0]`` to ``gclk[7]``, after
the nets of the clock gates' outputs. The timer writes such a name back
without braces (``set_clock_uncertainty -setup 40.000000 gclk[0]``), and Tcl
then reads ``[0]`` as a command substitution. The sign-off command's sdc
check, which reads the written constraints, therefore saw no uncertainty on
these clocks and failed ``uncertainty/func`` and ``uncertainty/shift`` at the
top, although the constraints set 40 ps for setup and 10 ps for hold. Both
items were pending with a reason starting 'tool:', and an own check of the
uncertainty (``make check-uncertainty``) stood in for them.

The generated clocks are now named ``gclk_0`` to ``gclk_7`` in both modes'
constraints. Nets and pins keep ``gclk[0]`` to ``gclk[7]``. The clock report
matches the new names, and the specification's Table 4 gives them.

The top's early run on the synthesized netlist (RTL of 001846f) now passes
every sdc item, uncertainty included::

    PASS  exceptions   3 of 3 items passed, 440 s
    PASS  constrained  19 of 19 items passed, 441 s
    PASS  sdc          21 of 21 items passed, 444 s

The two pending rows, the stand-in check, its test on a bad input and its
CI step were removed. The whole sign-off runs of the release judge the
uncertainty of these clocks themselves.
