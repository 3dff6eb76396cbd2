r13: figures of the rebuilt base and ECO revision
=================================================

At commit f06a225, with the port buffer of ``rst_fabric_n`` restored
(r12), the base was rebuilt (``make final handoff``) and the ECO run again
on it (``make eco-final eco-handoff``). The flow's own count for the ECO is
55 added cells of 1,500, 54 of them antenna diodes. Both layouts were then
judged by sign-off's timing, power, size, routing and placement groups with
``--record`` (5 minutes each; the ECO's run also took the frozen group and
the goals), so that ``runs/signoff.csv`` holds the figures of the layouts
that the release run judges::

    usb3_video:     SIGNOFF PARTIAL, 12 passed
    usb3_video_eco: 13 passed; goals: ERROR only for bench_packet_link_cycles,
                    which a run without the bench does not compute

=====================================  ==============  ==============
figure                                 base            ECO revision
=====================================  ==============  ==============
setup slack, worst of every mode       +1.378 ns       +1.377 ns
hold slack, worst of every mode        +0.068 ns       +0.068 ns
power, SRAMs at 6 mW                   93.66 mW        93.66 mW
placed cells                           30,627          30,682
changed instances (sign-off's count)   none            1 of 1,500
frozen items                           none            10 of 10 with
                                                       0 changes
=====================================  ==============  ==============

The base's port-buffer check passes here (``electrical``, 19 of 19 items).
The bench, mutant, coverage, gate-level, equivalence, decks and rebuilt
checks were not part of these runs; the release run r14 runs them all.
