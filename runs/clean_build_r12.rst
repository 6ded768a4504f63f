Run R12: a clean build of release 1.2
=====================================

Run R12 is ``make signoff`` on a clean clone of commit ``85878cc`` (release 1.2) with ``build/`` empty, on a machine with 15 cores, beside release 1.2's sign-off and two runs of the continuous-integration script.
It asks whether R11's build, which continued R10's from the top's ECO on, is what the release's flow gives from an empty folder.

The stage outputs were compared with R11's by MD5, the GDS with its date records (BGNLIB and BGNSTR) blanked, and the SPEF without its ``*DATE`` line::

   dateline_lane  final.odb, final.def, final.v, views (SS, TT, FF Liberty, LEF)   same
   dateline_lane  final.gds                                                        same apart from 115 date records
   dateline_top   synth.v, floorplan.odb, place.odb, cts.odb                       same
   dateline_top   global_route.odb, route.odb, eco.odb                             same
   dateline_top   eco.spef                                                         same apart from the date line
   dateline_top   slew.odb                                                         same
   dateline_top   slew.spef                                                        same apart from the date line
   dateline_top   trim_balance.odb, trim.odb, final.odb, final.def, final.v         same
   dateline_top   final.spef                                                       same apart from the date line

Stage times (s)::

   level          synth  floorplan  pdn/grid  global_place  place  cts  global_route  route  eco   finish
   dateline_lane     16         10        36            68     28   48           269    755   506      69
   dateline_top      29          9       174           182     57  141          2014   3350  5483     185

The top's slew stage took 5,896 s, and its detailed route read the same counts of violations as R11's in each iteration.

Not compared: the top's GDS and views, and the sign-off and own checks of R12, which were still to come when this record was written.
Release 1.2's final databases, netlists and extraction are therefore the ones that its flow gives from an empty folder.
