First synthesis and the lane count
==================================

Both levels were synthesized with the flow's own synthesis step (``make lane-synth`` and
``make chip-synth``: Yosys with read_slang, ABC in area mode against the slow-corner Liberty at a
9,775 ps period). The chip run reads the lane as a black box, so its count is the top's own logic.
Logic cells leave out buffers, tie cells, pads and SRAMs, as ``scripts/cell_count.sh`` counts them
from each run's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - buffers
     - flops
     - logic cells
     - cell area (um2)
     - planned cells
   * - ``corr_lane``
     - 16,292
     - 1,415
     - 2,348
     - 14,875
     - 245,990
     - 6,400
   * - ``kariba_chip`` (top logic, LANES = 3)
     - 9,954
     - 798
     - 1,889
     - 9,154
     - 166,616
     - 8,000

The lane came out at 2.3 times its estimate, with 2,348 flops of its own. The flow synthesizes
flat, so this run gives no split by unit.

Choice of LANES
---------------

The rule takes the lane count from 3 to 5 whose total comes nearest 33,000 logic cells. The top
grows by about one broadcast station and one store-bus arbiter per lane, a few hundred cells, which
does not change the outcome.

.. list-table::
   :header-rows: 1

   * - LANES
     - total logic cells
     - distance from 33,000
   * - 3
     - 3 x 14,875 + 9,154 = 53,779
     - 20,779
   * - 4
     - about 4 x 14,875 + 9,400 = 68,900
     - about 35,900
   * - 5
     - about 5 x 14,875 + 9,600 = 84,000
     - about 51,000

``LANES`` is therefore 3 (18 channels, 8 SRAMs). ``kariba_chip`` passes it to ``kariba_core``, the
floorplan follows the three-lane layout of the specification, and lane ``i`` joins scan chain
``i mod 4``.

Notes
-----

The lane's count exceeds the locked cell limit of the lane level (12,800, twice the estimate), so
that item will fail at sign-off and is listed as pending. The design was not cut to meet it.
