r19: release 1.2
================

``make signoff`` ran on a clean clone of commit 6017e82 beside the locked
limits, with an empty build folder (``THREADS=8``, 143 minutes). The
commit adds to r18's only the packetizer's assertion
``one_end_per_cycle`` and the bench case ``link_reset_streams``, so the
three layouts came out byte for byte as in r18 (same DEF checksums). Sign-off
judged each level in a whole release run, one at a time, and the
project's own checks of each followed::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults

The record check compared each level's figures with ``runs/signoff.csv``
(r17), and ``make signoff`` ended with exit status 0.

=====================================  ==============  ==============  ==============
figure                                 base            ECO revision    100 MHz grade
=====================================  ==============  ==============  ==============
setup slack, worst of every mode       +1.406 ns       +0.655 ns       +0.730 ns
hold slack, worst of every mode        +0.044 ns       +0.044 ns       +0.067 ns
power, SRAMs at 6 mW                   95.32 mW        95.32 mW        105.45 mW
static IR drop                         0.041%          0.041%          0.044%
synthesized cells                      22,894          22,894          23,617
placed cells, spares included          32,710          32,762          34,291
utilization                            48.7%           48.7%           48.8%
mutants, all and control               26/30, 18/20    26/30, 18/20    26/30, 18/20
coverage, lines and branches           99.04, 97.48%   99.04, 97.48%   99.04, 97.48%
bench runs, simulation time            37.7 s          28.0 s          37.2 s
changed instances (sign-off's count)   none            2 of 1,500      none
rtl check, compare points on random    55 of 26,508    55 of 26,508    59 of 26,508
cycles
core clock insertion (own check)       3.326 to        frozen          3.561 to
                                       3.492 ns                        3.741 ns
core clock skew (own check)            0.166 ns        frozen          0.180 ns
spares and ties (own check)            617 and 81      617 and 81      680 and 88
farthest logic cell from a cluster     235.3 um        235.3 um        234.5 um
ACK to header (own check)              4 cycles        same RTL        4 cycles
=====================================  ==============  ==============  ==============

Mutants
-------

Mutant 99 (bit 1 of tag-ring entry 3's stream number written by every
launch), which survived r18, is now caught by the run
``test=two_streams,link_reset_streams``. Six survive in each level::

    survivor 0 (all): rtl/register_crossing.sv:236: bit 1 of a constant inverted in '3'd2: read_value[11:0] = cfg_frame_lines[s];'
    survivor 6 (all): rtl/tx_packetizer.sv:325: 'tag_kind[index] == TAG_FLOW_CONTROL' stuck at 0, in the logic of u_burst_scheduler.flow_control_ended
    survivor 14 (all): rtl/sync_2ff.sv:13: u_header_queue.u_wr_pointer_sync.meta is never reset
    survivor 15 (all): rtl/rx_parser.sv:104: u_rx_parser.itp_valid is never reset
    survivor 93 (control): rtl/tx_packetizer.sv:324: 'tag_kind[index] != TAG_NONE' stuck at 1, in the logic of u_burst_scheduler.erdy_ended
    survivor 101 (control): rtl/burst_scheduler.sv:319: '!halted_d[s]' stuck at 1, in the logic of u_burst_scheduler.can_send

Survivors 6 and 93 change the verdict only when more than one packet ends
in a core cycle (r18 gives the trace). ``one_end_per_cycle`` held in every
bench run of all three levels, so no bench run reaches them, but the bound
is not proved. The other four are release 1.1's (r06).

Unchecked
---------

The bench's simulation time is sign-off's own figure, taken while CI ran
beside it for the first 20 minutes; it was not measured on a quiet machine. Nothing beyond sign-off's
groups and the own checks was run on these layouts.
