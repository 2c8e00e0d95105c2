Run 011: decode slice, supplies of added cells and a legal placement for the layout checks
=========================================================================================

Sign-off's macro and supply checks on the globally placed database of run 008 failed:

::

   FAIL  grid   4 of 7 items passed
         fail pins: 3396 supply pins are on no net of their kind (global_connect ties cells that were added late)
         fail connected/VDD: 2000 pins and shapes are cut off
   FAIL  macros 6 of 7 items passed
         fail overlap: 75 overlaps: u_memory/g_macro[0].u_sram/g_128.u_macro and u_unpack/... at (28.116, 34.144)

The port buffers and the buffers of timing-driven placement were added after the grid and never
joined VDD and VSS, and a global placement is not legal, so cells overlap the macros and miss the
rails. The scan stitch hook now runs global_connect after the chains, ``make place-LEVEL`` goes on
through placement repair and detailed placement (3_place.odb), and a hook after detailed
placement connects the buffers that repair adds.

==========================  ======================  ======================
Check                       Run 008 (3_3_place_gp)  Run 011 (3_place)
==========================  ======================  ======================
grid                        FAIL, 4 of 7            PASS, 7 of 7
macros                      FAIL, 6 of 7            PASS, 7 of 7
Setup WNS / TNS (ps)        -26.4 / -57             -27.4 / -69
Hold WNS (ps)               -5.9                    -6.4
==========================  ======================  ======================

Command: ``signoff run signoff/tlu_slice.toml --only macros,grid -D odb=.../3_place.odb``. The
early checks and the project's floorplan check are still run on 3_3_place_gp.odb.
