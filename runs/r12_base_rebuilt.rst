r12: the base rebuilt, SIGNOFF FAIL on one port buffer
======================================================

The base revision was rebuilt at commit eb424b9 for the reset-port bounds
(review case G1) and the ERDY fix (W5), which change its constraints and
its RTL, and judged by a whole sign-off run of ``signoff/usb3_video.toml``
with ``--record`` (26 minutes)::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_fabric_n
    SIGNOFF FAIL usb3_video (not signed off): 29 passed; failed: electrical

Every other check passed: setup +1.584 ns, hold +0.053 ns, 94.27 mW,
22,109 synthesized and 30,970 placed cells, mutants 27 of 30 and 18 of 20,
coverage 99.021% and 97.408%. Sign-off's rtl check left 59 of 26,388
compare points to 20,000 random cycles.

Cause
-----

``buffer_ports`` gave ``rst_fabric_n`` its buffer, but the timing-driven
global placement then took it out, and the port drove the gate that joins
it with ``scan_mode`` directly. The stage DEFs show the buffer after
``buffer_ports`` and not after ``global_placement``. In other netlists the
placer had only swapped some port buffers for inverters, which the check
accepts. The grade's netlist and the release's kept the buffer.

Fix
---

``flow/global_place.tcl`` now checks every input after the placement and
gives a port that reaches anything but one buffer or inverter a ``buf_4``
inside the core next to its pin, which the detailed placement legalizes.
In the base it buffers ``rst_fabric_n`` alone. In the grade it buffers
nothing, and the grade's final DEF is byte for byte the one of r11. The
figures recorded in ``runs/signoff.csv`` for the base come from this run;
the release run judges the fixed layout against them.
