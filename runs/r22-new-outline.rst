=====================================
r22 New outline and clock tree fixes
=====================================

r22 ran the flow of commit 5f26466 (RTL of 1cca910) on the fixed core of
3,024 x 1,512 um, with the clock-tree changes of record r21: functional
clock gates moved to their sinks, canceller tree buffers and their dummy
loads joined to the VDD_SW group, and trunk buffers every 200 um. It was
stopped by the end of the session during the repair after the clock tree,
so it has no routed figure.

Results
=======

The placement stage and the tree reported these lines:

.. code-block:: text

    repair     final | 81 | 1363 | 164 | 0 | 1101 | +0.3% | -1.181 | -110.6 | -571.8 | 760
    cts        Clock gates moved to their sinks: 29
    cts        Clock buffers joined to VDD_SW by their loads: 1372
    cts        Clock repeaters inside the region: 3
    cts repair 0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.547 | -245.0 | -802.6 | 1130

Every canceller tree buffer now sits inside the region. The worst endpoint
stayed u_coef_store.probe_value[17] at -1.181 ns after placement repair
(ideal clocks) and -1.547 ns on the built tree before its repair, against
-0.765 and -1.031 ns in r20 on the smaller outline.

Diagnosis
=========

The larger outline spreads the MAC lanes and the coefficient store further,
and the clock fixes do not shorten the five-operand update path itself.
The RTL therefore takes the register stage of the coefficient update
(specification, section 3.5), which r23 carries. Clock-pin slew, hold and
routing were not reached in this run.
