signoff_route_1: routing rules and DRC with the router's patches
=================================================================

After ``flow/final.tcl`` was changed to write the database and the DEF before
extraction, ``final.odb`` and ``final.gds`` were written again from the same
detailed route (``6_2_route.odb`` of route_7), and

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -j 6 --only routing,drc --out build/signoff-route

judged them.

``routing`` passes every rule item. The minimum-area faults of signoff_full_2
(17,134 on Metal2, 1,776 on Metal3, 598 on Metal4) and its Metal3 spacing
fault are gone, so they came from the missing patches.

``drc`` passes: the kit's deck, run in nine parts, found no marker in any of
them (10,852 s in all; density is not checked for a block):

========== ========== =========
part       finished   markers
========== ========== =========
wells      16:08      0
front end  16:27      0
back end   16:32      0
extra 1    15:54      0
extra 2    16:15      0
extra 5    16:53      0
extra 3    17:13      0
extra 4    17:24      0
extra 0    18:19      0
========== ========== =========

The pending row of ``drc`` is removed. Three hours for a 5.5 mm2 core with
fill is in line with the deck's own estimate of over an hour for the extra
rules on a large die, and is most of a sign-off run.
