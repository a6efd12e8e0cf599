Top runs 6 to 8: ingress SRAMs and the top's overflow
=====================================================

Run 4 left 2,301 gcells of overflow in the trial global route, over the east ingress SRAM. These runs looked for the cause and removed it. Each placed the top with ``make top-place top-report`` (8 threads) and read the congestion report of ``flow/tcl/congestion.tcl`` by position and net.

The cause
---------

Both ingress SRAMs stood side by side at the west end with their pins facing east, the west one's pins facing the back of the east one. Over an SRAM only M5 to M7 are free, and M6 is the only horizontal layer among them. The two SRAMs take the same write data (the port register ``pin_data``) and their read data meet in one register (``west_data``), so the west SRAM's 256 write-data and 256 read-data wires crossed the east SRAM on M6. The write channel's pins were spread over the west half of the north edge, so the placer kept the port register and the west bus register east of the SRAMs.

The runs
--------

================================================ ========= ======= ======= ========
run                                              overflow  M6      M3      slow WNS
================================================ ========= ======= ======= ========
4: both SRAMs facing east, 20 um apart           2,301     1,086   248     -34 ps
6: SRAMs facing a 30 um channel                  7,459     2,163   2,777   -241 ps
7: as run 4, write-channel pins over the SRAMs   7,434     1,414   3,539   n/a
8: 60 um channel, data registers held in it      56        42      0       +29 ps
================================================ ========= ======= ======= ========

In run 6 the channel was too narrow for the data registers, which the placer put east of the east SRAM, so its read data (``second_data``) crossed it instead. The write bus's last register, meant for the strip centre, was left by the ingress queue, and its path to ``u_partition3`` missed by 241 ps. In run 7 the placer again kept the data registers east, and the overflowing route detoured over ``u_partition0``, where only M7 is free.

Run 8 is the floorplan now in ``flow/tcl/top_floorplan.tcl`` and ``flow/tcl/top_regions.tcl``. The SRAMs face each other across a 60 um channel, the write channel's pins stand over the SRAMs and the channel, and during global placement a region holds ``pin_data``, ``west_*`` and the cells between them and the SRAMs (1,148 cells) in the channel. The region is released after global placement, since repair buffers join no group and the legalizer could not move 151 of them out of the channel past the SRAMs. The write bus's last register and the inverters on its outputs join the centre region. Only the west bus (274 wires) leaves the channel eastwards over the east SRAM, and the trial route's overflow fell to 56 gcells::

    M2             1239925        467728           37.72%             1 /  0 /  7
    M4             1192105        401518           33.68%             1 /  0 /  7
    M6              787770        233393           29.63%             1 /  0 / 42
    Total          6747768       1471790           21.81%             3 /  0 / 56

Setup at the slow corner after placement went from -34.1 ps (run 4) to +29.0 ps, with ideal clocks and the views of the routed partition (run 8). Hold at the fast corner was -8.9 ps before repair.

After the tree (runs 9 and 10)
------------------------------

Run 9 took the floorplan of run 8 through the clock tree and global routing. Hold repair after the tree inserted 3,598 buffers, and global routing then ended with 561 gcells of overflow, 400 of them on M6, all between x = 80 and 140 um::

    M2             1239808        448318           36.16%             1 /  0 / 75
    M4             1192105        413824           34.71%             1 /  0 / 78
    M6              788196        246454           31.27%             1 /  0 / 400
    Total          6747973       1539373           22.81%             3 /  2 / 561
    [ERROR GRT-0116] Global routing finished with congestion.

The nets there are mostly ``ret_data`` of ``u_partition0`` (244 of the report's entries), ``depart_line`` and ``scan_out``. With the 60 um channel the east SRAM spans x = 94 to 127 um, and partition 0's return pins, the last group on its north edge, start at about x = 100 um, so they rise under the SRAM. With only 10 congestion iterations instead of 30 the overflow was 5,555, so the flow keeps 30. Run 9 was not routed further.

Run 10 (a trial in its own build folder, ``INGRESS_CHANNEL_WIDTH=30``) narrowed the channel to 30 um, which ends the east SRAM at x = 97 um, clear of those pins. The data registers still fit in the channel with the region, and the trial route after placement gave 37 gcells of overflow against run 8's 56, with setup at +93.6 ps against +29.0 ps. Run 11 took the 30 um channel through the tree and routing (``runs/top_11_route.rst``).
