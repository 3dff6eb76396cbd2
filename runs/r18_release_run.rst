r18: release run of the link-reset fix and the spare cells
==========================================================

``make signoff`` ran on a clean clone of commit a283d93 beside the locked
limits, with an empty build folder (``THREADS=8``, 133 minutes, slowed by
bench runs beside it). It rebuilt the base, the ECO revision on the base's
routed database and the 100 MHz grade from synthesis to the GDS and the
hand-off views, ran a whole release run of sign-off on each, one at a time,
and then the project's own checks of each::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults

The record check compared each level's figures with ``runs/signoff.csv``
(r17), and every own check passed (``make signoff`` ended with exit status
0).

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
mutants, all and control               26/30, 17/20    26/30, 17/20    26/30, 17/20
coverage, lines and branches           99.04, 97.48%   99.04, 97.48%   99.04, 97.48%
changed instances (sign-off's count)   none            2 of 1,500      none
rtl check, compare points on random    55 of 26,508    55 of 26,508    59 of 26,508
cycles
core clock insertion (own check)       3.326 to        frozen          3.561 to
                                       3.492 ns                        3.741 ns
spares and ties (own check)            617 and 81      617 and 81      680 and 88
farthest logic cell from a cluster     235.3 um        235.3 um        234.5 um
=====================================  ==============  ==============  ==============

The figures are those of r17, whose layouts these are.

Mutant survivors
----------------

The same seven mutants survived in each level::

    survivor 0 (all): rtl/register_crossing.sv:236: bit 1 of a constant inverted in '3'd2: read_value[11:0] = cfg_frame_lines[s];'
    survivor 6 (all): rtl/tx_packetizer.sv:325: 'tag_kind[index] == TAG_FLOW_CONTROL' stuck at 0, in the logic of u_burst_scheduler.flow_control_ended
    survivor 14 (all): rtl/sync_2ff.sv:13: u_header_queue.u_wr_pointer_sync.meta is never reset
    survivor 15 (all): rtl/rx_parser.sv:104: u_rx_parser.itp_valid is never reset
    survivor 93 (control): rtl/tx_packetizer.sv:324: 'tag_kind[index] != TAG_NONE' stuck at 1, in the logic of u_burst_scheduler.erdy_ended
    survivor 99 (control): rtl/tx_packetizer.sv:277: bit 3 of 'tag_stream[tag_index] <= launch_stream' stuck at 1 ...
    survivor 101 (control): rtl/burst_scheduler.sv:319: '!halted_d[s]' stuck at 1, in the logic of u_burst_scheduler.can_send

Survivors 0, 14, 15 and 101 are those of release 1.1 (r06 gives why no
test within the specification tells them apart). The other three are in
the new packet-end logic:

* Survivor 6 is the comparison for age 7 of the verdict loop, which reads
  tags only while more than seven packets have ended since the cycle
  before. We traced the mutated comparison in sign-off's mutated netlist to
  the term ``7 < ended``. The link port takes at most one last word a link
  cycle, and the link cycle (16 ns) is longer than the core cycle at both
  grades, so no more than one packet ends in a core cycle. This rests on
  reasoning here, so an assertion now holds it in every bench run (below).
* Survivor 93 makes a packet of no flow-control kind count as the newest
  ended one of its stream. With one ended packet a cycle, such a packet
  sets neither output either way, so it changes nothing under the same
  bound.
* Survivor 99 writes bit 1 of ring entry 3's stream number on every launch.
  The link-reset cases used stream 0 alone, so that bit never changed. It
  is a gap in the bench, closed after this run (r19).

After this run
--------------

Two changes answer the survivors, and the next release run (r19) judges
them:

* ``one_end_per_cycle`` in the packetizer asserts that at most one tag ends
  a core cycle. It passed in every bench run at 12.658 ns and at 10.0 ns
  (sign-off's bench group), and it fired in the workload run with the
  retire count held for eight cycles in a scratch copy of the RTL::

      %Error: tx_packetizer.sv:691: Assertion failed in usb3_video_tb.dut.u_tx_packetizer.one_end_per_cycle

* ``+test=two_streams,link_reset_streams`` holds an NRDY, an EOB packet or
  an ERDY of stream 0 or 2 at the port with a packet of the other stream
  launched behind it, and resets the link, with the held packet at each of
  the eight tag-ring entries in turn. With survivor 99 planted in a scratch
  copy it failed at entry 3 (for example ``ERDY of stream 2 held, stream 0
  behind, ring entry 3: missing ERDY on stream 2``), and r19 caught
  mutant 99 (18 of 20 in control logic).

Not checked here: nothing beyond sign-off's groups and the own checks
listed above was run on these layouts.
