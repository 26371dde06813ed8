Bus plan
========

The fuser's data flows west to east through the mapper, the four banks and the
top's east region. Four buses join the levels: the neighbor and request bus
``nbr_``, the radar fill ``rfill_``, the camera fill ``cfill_`` and the
partial-sum chain ``psum_``. The request, the fills and the ``csr_`` register bus
enter the mapper from the top's west strip, and the reset, status and scan links
run in the south channel. Positions below are those of the placed databases,
queried from the pins and instances, and are in um.

Outline
-------

The routed top is 629.424 by 126.36 um (4.98:1). The mapper is 54.432 um wide and
the bank 111.456 um, each from its cell area at the specification's utilization,
so the die is longer than the plan's 586 um. Every partition stands on the south
channel at y = 5.952 and is 120 um tall.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Content
   * - top, west strip
     - 0 to 6.048
     - port buffers and reset gates, register block
   * - ``u_mapper``
     - 6.048 to 60.480
     - mapper
   * - ``u_bank0``
     - 65.664 to 177.120
     - bank, ``bank_id`` = 0
   * - ``u_bank1``
     - 182.304 to 293.760
     - bank, ``bank_id`` = 1
   * - ``u_bank2``
     - 298.944 to 410.400
     - bank, ``bank_id`` = 2
   * - ``u_bank3``
     - 415.584 to 527.040
     - bank, ``bank_id`` = 3
   * - top, east region
     - 532.224 to 629.424
     - camera SRAMs at x = 537.246, 561.924, 582.660 and 607.392, camera gather,
       merge, rounding, output register
   * - top, south channel
     - full length, y 0 to 5.952
     - clock trunk, reset synchronizer and stations, status and scan links

The channels between partitions, and the one between bank 3 and the east region,
are 5.184 um wide and hold no cell. The channel west of bank 0 holds the tie cells
of bank 0's ``psum_in``.

Partition pin slots
-------------------

A bus bit has one slot, the same y in every partition, and its west pin (``_in``)
and east pin (``_out``) both use it. A wire therefore crosses each channel
straight from one partition's east pin to the next one's west pin. The slots lie in
three bands. The south band (y 0.3 to 15.7 in the partition) and the north band
(104.3 to 119.7) use every second M4 track and then M6. The band over the SRAM row
(16 to 104) uses M6 only, on every track clear of the M6 straps, because the SRAMs
block M1 to M4.

.. list-table::
   :header-rows: 1

   * - Bus bits
     - Count
     - Band
     - Layer
     - y in partition
     - y on die
   * - ``cfill`` [138:0]
     - 139
     - south
     - M4
     - 1.404 to 15.612
     - 7.356 to 21.564
   * - ``rfill`` [255:0], data
     - 256
     - SRAM row
     - M6
     - 16.016 to 43.024
     - 21.968 to 48.976
   * - ``psum`` [576:0]
     - 577
     - SRAM row
     - M6
     - 43.088 to 103.888
     - 49.040 to 109.840
   * - ``nbr`` [94:0]
     - 95
     - north
     - M4
     - 104.316 to 116.796
     - 110.268 to 122.748
   * - ``rfill`` [267:256], bin, tile, valid
     - 12
     - north
     - M4
     - 116.988 to 118.428
     - 122.940 to 124.380

Within each bus the bits ascend with y, bit 0 lowest, so the valid bit of each
fill and of the chain is its highest pin. The mapper has the ``_in`` and ``_out``
pins of ``rfill`` and ``cfill`` and only the ``_out`` pins of ``nbr``. The banks
have both sides of every bus. Pins are 0.3 um long and sit on the partition edge.

The mapper's other west pins (``csr_`` and ``req_``) take the slots that the twins
leave free on that edge, in name order. The north band's free M4 slots hold
``csr_ack``, ``csr_addr``, ``csr_rdata``, ``csr_valid`` and ``csr_wdata[5:0]``, and
its free M6 slots ``csr_wdata[31:6]``, ``csr_write`` and ``req_coord[5:0]``, all at
y 104.4 to 118.3 in the mapper with the two layers interleaved. The south band
holds ``req_coord[9:6]`` on M4 and the other ``req_`` pins on M6, at 2.1 to 15.5.

Globals are on M5 on each partition's south edge, at 0.96 um spacing around its
middle. ``clk`` is in the middle (x = 55.788 in a bank, 27.228 in the mapper), and
``rst``, ``scan_en``, ``scan_in``, ``scan_out``, ``bank_id`` and
``rad_fill_conflict`` alternate on either side of it within about 5 um.

Top ports
---------

West ports that carry data into the mapper face the mapper pin that they reach,
on the same layer and y, so the west strip crosses them straight.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - y on die
   * - ``cam_fill_data``, ``cam_fill_cell``, ``cam_fill_tile``, ``cam_fill_valid``
     - west
     - M4
     - 7.356 to 21.564, facing ``cfill_in``
   * - ``rad_fill_data``
     - west
     - M6
     - 21.968 to 48.976, facing ``rfill_in`` [255:0]
   * - ``rad_fill_bin``, ``rad_fill_tile``, ``rad_fill_valid``
     - west
     - M4
     - 122.940 to 124.380, facing ``rfill_in`` [267:256]
   * - ``req_valid``, ``req_coord``, ``req_offset``, ``req_tag``
     - west
     - M6 (four on M4)
     - 8.0 to 21.5 and 122.3 to 124.2, facing the ``req_`` pins
   * - ``req_ready``
     - west
     - M4
     - 125.34
   * - ``reg_``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4
     - 6.7 to 122.8, spread over the free M4 slots
   * - ``rst_n``, ``scan_in``
     - west
     - M4
     - 1.0 to 5.1, in the south channel
   * - ``out_data``, ``out_tag``, ``out_valid``, ``scan_out``
     - east
     - M4
     - 0.4 to 125.9, in that order
   * - ``clk``, ``scan_en``
     - south
     - M5
     - x = 314.700 and 314.796

Stations and repeaters
----------------------

Every bus has one station per partition. A station is a scan flop (SDFHx1, which
has only an inverted output), so a registered output leaves through an inverter
and the port buffer.

.. list-table::
   :header-rows: 1

   * - Segment
     - Sender
     - Wire
     - Receiver
   * - request, top to mapper
     - top port, one buffer (the valid through the reset gate)
     - west strip, 6 um
     - mapper input buffer, input register
   * - ``req_ready``, mapper to top
     - mapper output buffer
     - west strip
     - top gate that holds it low in reset, port
   * - fills, top to mapper
     - top port, one buffer (each valid through the reset gate)
     - west strip
     - mapper input buffer, fill station register
   * - ``nbr``, ``rfill``, ``cfill``, mapper to bank 0 and bank to bank
     - station register in the sender's west strip, inverter, buffers (up to
       four on a bank's ``rfill_out``, which crosses the whole bank)
     - channel, pin to pin, no cell
     - input buffer, station register in the receiver's west strip (each valid
       through its reset gate)
   * - ``psum``, bank to bank
     - chain register at the lane group, inverter, one or two buffers
     - channel, pin to pin, no cell
     - one or two input buffers, chain adders of the lane group, chain register
   * - ``psum``, bank 3 to top
     - as above
     - 5.184 um channel into the east region
     - wrap merge logic, merge register
   * - ``nbr``, bank 3 to top
     - as above
     - channel into the east region
     - camera read registers (19 bits direct, 2 through gates). The 73 bits of the
       radar packets and the radar tile have no load at the top.
   * - ``cfill``, bank 3 to top
     - as above
     - channel into the east region
     - camera fill registers (the valid through the reset gate)
   * - ``rfill``, bank 3
     - east pins unconnected
     -
     -
   * - ``csr_``, top to mapper and back
     - register block registers and their select gates
     - west strip
     - mapper input buffer and configuration registers, and back through the
       read gates to the register block's read hold
   * - ``rst``, top to every partition
     - reset station, held at the middle of the south channel, and the buffers
       that placement repair added
     - south channel
     - the partition's reset register
   * - ``rad_fill_conflict``, bank to top
     - bank status register
     - south channel, a buffer and the OR of the four banks
     - register block status
   * - scan links
     - last flop of a partition chain
     - pin to pin between neighbors, south channel to and from the top
     - first flop of the next chain

The partition-to-partition nets are marked do-not-touch at the top, because the
channels have no rows for a repeater. No bus has a repeater in a channel, and no
wire station has been added, so the latency stays at 24 cycles.

Flat slack
----------

Flat timing read every level's routed netlist and extracted parasitics with the
top's constraints, one corner and mode a session (the ``flat-slack`` step of the
release 1.2 build, commit 45cbe2b). The figures are those of the bus and boundary skew
sections of build/flat/slow_func.rpt and fast_func.rpt. Each segment's worst slack is
in ps, in functional mode. Where a bus has several bank-to-bank segments, and for the
reset, status and scan links, which have one segment a partition, the worst is given.
The skew is the capture register's clock arrival less the launch register's, over
every pair of ``clk`` registers that the segment joins at SS, given as its least and
greatest value. From the top's ports into the mapper only the paths through the top's
reset gates have such a pair, from the reset synchronizer and stations to the
mapper's valid and request registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - SS skew
   * - ``psum`` bank to bank (worst of three)
     - 121.8
     - 115.2
     - 473.5
     - 43.6
     - -15.0 to 13.8
   * - ``psum`` bank 3 to top
     - 104.3
     - 103.5
     - 481.1
     - 26.7
     - -15.0 to 26.0
   * - ``nbr`` mapper to bank 0
     - 557.4
     - 125.5
     - 727.4
     - 61.1
     - -10.8 to 10.6
   * - ``nbr`` bank to bank (worst of three)
     - 404.4
     - 189.1
     - 648.6
     - 76.3
     - -1.9 to 1.3
   * - ``nbr`` bank 3 to top
     - 581.9
     - 99.9
     - 744.4
     - 38.4
     - -0.5 to 9.0
   * - ``rfill`` top to mapper
     - 147.5
     - 59.1
     - 330.5
     - 7.8
     - 4.7 to 14.5
   * - ``rfill`` mapper to bank 0
     - 455.3
     - 152.7
     - 683.0
     - 76.8
     - -20.7 to 13.3
   * - ``rfill`` bank to bank (worst of three)
     - 364.2
     - 141.2
     - 622.4
     - 52.0
     - -1.9 to 1.3
   * - ``cfill`` top to mapper
     - 69.9
     - 53.2
     - 242.4
     - 8.1
     - -1.5 to 8.4
   * - ``cfill`` mapper to bank 0
     - 513.9
     - 104.3
     - 678.4
     - 61.0
     - -9.8 to 4.2
   * - ``cfill`` bank to bank (worst of three)
     - 521.6
     - 95.8
     - 713.1
     - 34.7
     - -1.9 to 1.3
   * - ``cfill`` bank 3 to top
     - 601.6
     - 117.9
     - 766.8
     - 38.5
     - -5.3 to 9.5
   * - ``req_`` top to mapper
     - 189.8
     - 54.8
     - 342.3
     - 9.7
     - -15.1 to 7.5
   * - ``req_ready`` mapper to top
     - 254.9
     - 240.2
     - 369.3
     - 131.3
     - -
   * - ``csr_`` top to mapper
     - 523.2
     - 128.7
     - 726.1
     - 48.5
     - -6.9 to -0.3
   * - ``csr_`` mapper to top
     - 486.1
     - 97.5
     - 671.1
     - 52.9
     - -2.5 to 4.3
   * - ``rst``, south channel (worst of five)
     - 372.6
     - 176.5
     - 637.0
     - 66.5
     - 4.9 to 12.5
   * - ``rad_fill_conflict``, south channel (worst of four)
     - 155.2
     - 369.1
     - 436.3
     - 210.4
     - 11.3 to 13.3
   * - scan links (functional mode, worst of six)
     - 233.2
     - 53.2
     - 372.0
     - 8.9
     - -8.8 to 12.2

Every segment meets setup and hold in functional and in shift mode at SS, TT and
FF. The radar fill from the top's ports into the mapper keeps the least hold,
7.8 ps at FF (8.2 ps in shift mode), which is also the least hold of the whole flat
run, and the camera fill beside it 8.1 ps (8.4 ps). These inputs have only the top's
west strip between the port and the mapper's register, so their margin is the top's
hold repair, which counts 16 ps of clock uncertainty at the partitions' clock pins.

The clock plan's skew targets are not met in full. At SS the mean register arrival
is 415.6 ps, the banks' registers average 415.4 to 417.3 ps, the mapper's 413.1 ps
and the top's 415.7 ps, so every register lies within 23.5 ps of the mean (30 ps
target), the farthest at the top's merge. At TT the farthest lies 28.8 ps from the
mean. At FF the top's registers average 264.7 ps against a mean of 256.0 ps, and 31
of them lie more than 30 ps from it, up to 31.2 ps at the merge.

Counted over every register pair of every link, neighboring boundary registers are
up to 26.0 ps apart at SS, on ``psum`` from bank 3 into the top's merge, whose
registers are the late end of the tree below the top's east register tap. At TT and
FF the widest pair is the top's reset synchronizer
(``u_reset_stations.u_reset_sync.stage2``), the early end of the top's own tree,
into the mapper's ``rfill_valid`` register through the fill valid's reset gate,
32.8 ps at TT and 43.3 ps at FF. At FF the same synchronizer leads the mapper's
``cfill_valid`` by 41.7 ps and its request registers by up to 35.9 ps, the reset
station leads the mapper's reset register by 40.7 ps, and ``psum`` into the merge
reads 32.4 ps. Between banks the registers lie within 15.0 ps on ``psum`` and 1.9 ps
on the other west-to-east buses at SS (10 ps target), and the mapper's buses into
bank 0 up to 20.7 ps apart. At FF the buses between banks reach 11.2 ps and ``psum``
between banks 18.1 ps. The bank SRAMs are clocked 30 to 36 ps before their bank's
mean register arrival at SS and the camera SRAMs 45 to 46 ps before the top's,
against the planned 50 ps. The setup and hold into them are given in Hubli-BEV
integration, section Skew.
