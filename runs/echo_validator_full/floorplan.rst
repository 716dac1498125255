Floorplan of the full configuration
===================================

The full configuration keeps the specification's floorplan on its frozen outline of 167.778 x 129.06 um: the pass-through band along the south edge with its two fenced register stages, the eight SRAMs as four mirrored bank pairs in the middle (the same offsets from the core's south-west corner as ``echo_validator``), the stream pins in the middle of the west edge and the record pins in the middle of the east edge. The pair array and the selector are not fenced. The placer puts them where the data flow pulls them, between the peak buffer at the west pins and the SRAM channels, whose read data meets the selected pairs in the reject check on the east side.

.. image:: placed.png

The picture is the placed database after timing repair and detailed placement (``3_4_detail_place.odb``) of the clean build at commit 1820f84. Flops are orange, other cells blue, the fences red and the SRAMs green. The densities come from ``scripts/region_density.tcl`` on the same database, with taps and fillers not counted and the SRAMs' area taken out of the free area::

    region box_um                          free_um2 cells_um2    cells  density
    band   1.1 1.1 166.7 27.1                4306.1    1772.9    12672    41.2%
    west   1.1 27.1 49.1 128.0               4843.8    2236.6    14133    46.2%
    sram   49.1 27.1 141.9 128.0             3751.7    1370.7    10030    36.5%
    east   141.9 27.1 166.7 128.0            2497.5    1234.9     7940    49.4%

Against ``echo_validator``'s released placement (24.4% west, 31.8% band, 35.1% SRAM block, 47.7% east), the seven more pair units and the larger selector fill the west region to 46.2% and spill into the band, which is 41.2%. The east region, with the reject check, recalibration and record output, is unchanged in content and reads 49.4%. Global routing of this placement had no overflow (M2 at 43.7% of its resources, the highest).
