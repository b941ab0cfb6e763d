Slice placement and the memory basin
====================================

The slice was placed at full size on the planned floorplan (memory stacks
along the south edge, pins on the north edge) and globally routed, to check
the corridor of the design review's finding R7. All runs below use one RTL
(``LANES`` = 4, 7,199 flops), the outline from the first synthesis
(1525.92 x 1031.94 um, 62.7% of the core less memories and halos), the slow
corner, ideal clocks and placement parasitics. The last two rows use the
platform's views, which sign-off reads, and the others the kit's own.

1 Runs
------

Each run changed what the run before it had shown to be a cause.

===  ====================================================  =======  ======  ========  ==========
Run  Change                                                WNS ns   Util.   Overflow  Die > 100%
===  ====================================================  =======  ======  ========  ==========
A    planned stacks, no keep-outs, Metal5 memory straps    +0.305   75.1%   20,860    14.7%
     every 10 um, adjustments 0.65, 0.50, 0.15, 0.15
B    corridor kept free of logic, channels at 50%, Metal5  -0.689   75.2%   15,990    6.2%
     memory straps every 30 um
C    memory registers held in strips, channels at 50%      failed   --      --        --
D    strips, no channel density                            +0.375   74.8%   20,321    10.7%
E    channels fenced for the memories' own cells, ties of  +0.379   75.0%   11,473    10.0%
     their own, Metal2 and Metal3 adjustments 0.30
F    ties that repair adds at memory pins join the strips  +0.373   75.0%   5,189     4.4%
G    as F, platform views                                  -0.322   75.1%   9,838     7.7%
H    buffers that repair adds at memory pins join the      -0.146   75.1%   3,717     2.8%
     strips
===  ====================================================  =======  ======  ========  ==========

2 Cause
-------

In run A the placer filled the corridor and the channels with logic of the
memory controller and the lanes, so 1,023 nets ran between the channels and
the lane region, against about 240 in the plan. Metal5 straps every 10 um
over the memories took 40% of the only layer that crosses them.

Keeping the corridor free (B) moved the registers of ``acc_e`` away from its
pins (``u_memory.acc_e_read[23]`` was placed at 861, 136 um, and its path
missed by 0.689 ns), and holding them in strips together with a density limit
on the channels (C) could not be legalized (DPL-0036 on 582 cells). Fencing
the channels (E) kept other logic out, but the BIST and mask pins, tied in
synthesis to a few shared ties, were then given ties of their own by repair,
outside the fences (A_BIST_DIN and A_BIST_BM: 188 nets across the corridor).
In G, with the platform's Liberty, repair also buffered read outputs from
outside the fence (``rebuffer1225`` at 1364, 488 um on ``A_DOUT[34]`` of
``acc_e``, -0.322 ns).

3 Fix
-----

The flow now holds every cell that meets a memory's pin (read and write
registers, input gates, ties, and ties and buffers that repair adds) in the
strip above its pins, fences the channels for those cells alone, keeps the
corridor free of logic, and derates Metal2 and Metal3 by 0.30.

4 Result
--------

Run H leaves 3,717 tracks of overflow. The table below gives it by region.

====================================  ========  ======
Region                                Overflow  Gcells
====================================  ========  ======
corridor                                   765     438
channel above ``nco``                      875     273
channel above ``acc_e``                    558     126
channel above ``acc_p``                    403     119
over the memories (Metal5 only)          1,037     766
lane region                                 79      59
====================================  ========  ======

Lines from the router's report::

    Metal2          181487         50633           27.90%             0 /  3 / 821
    Metal3          245002        103777           42.36%             8 /  0 / 1180
    Metal4          260025        126434           48.62%             0 /  3 / 818
    Metal5          373545        134059           35.89%             5 /  0 / 898
    Total          1060059        414903           39.14%            13 /  6 / 3717

The tightest gcells lie at the east mouth of the ``nco`` channel, near
(749, 173) um, at 163% of what detailed routing can fill, and 2.8% of the die
is above 100%.

Even with the fences, about 670 nets leave the channels through the
corridor (rdata and wdata registers, their repair buffers, the scan enable,
reset and chain nets), where the plan counted about 240. The corridor and
the mouths of the channels carry most of what is left, and the nets from the
``nco`` channel that head north show as overflow over ``code``. The corridor
of 140 um has 582 upright tracks on Metal2 and Metal4 before derating.

5 Not checked
-------------

No detailed route, clock tree, hold or fast corner was run. The router's own
estimate is that the remaining overflow, 1,996 tracks over 115% near the
channel mouths, is unlikely to close in detailed routing without more room
there.

The sign-off command's early run passes the functional mode's constraints
(lock, exceptions, constrained) and fails ``sdc`` only in the shift mode,
whose ports have no ``[[timing.port]]`` entry in the configuration yet.
