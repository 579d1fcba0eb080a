==============================================
R26  Two builds of one commit, and R23c traced
==============================================

Runs R23c and R24 placed the same macro plan and gave +28.3 ps and +30.9
ps of setup at SS, and +11.3 ps and +8.1 ps of hold at FF. R24 said that
they shared the floorplan DEF, netlist, pins and mesh and parted in global
placement, and left the cause open. Run R26 traced it.

Two clean clones of commit 6803ea6 were built side by side in build
folders of their own, ``make place`` and then ``make finish``, each layout
stage at its pinned four threads and routing at eight. Both builds gave
the same files at every stage that was compared, and the same files as
the R24 build:

=====================  ==========  ==========  ==========
File (md5, first 8)    Build A     Build B     R24
=====================  ==========  ==========  ==========
Synthesized netlist    9657c193    9657c193    9657c193
1_macros.def           b7ace238    b7ace238    b7ace238
5_scan_stitch.def      e8b354b4    e8b354b4    e8b354b4
6_place.def            25eb1c71    25eb1c71    25eb1c71
Final DEF              da3e2b63    da3e2b63    da3e2b63
=====================  ==========  ==========  ==========

The flow therefore repeats from equal inputs, and R23c did not have the
inputs of R24. Its build folder was kept, and DEFs written from its
databases of each stage show where they part. 1_macros.def, which the
floorplan writes before it places any pin, is equal. The floorplan
database with its pins is not: three pins stand 1.78 to 1.82 um from where
flow/pins_1.5.txt puts them.

.. code-block:: text

   pin           R23c x (um)   R24 x (um)   pin table
   rst_core_n    59.292        57.468       57.456 to 57.480
   scan_en       57.228        55.452       55.440 to 55.464
   scan_out[7]   57.612        57.468       57.456 to 57.480

The stages after it carry the same three lines of difference up to global
placement, which starts from the pins, and the layouts part there. R23c's
floorplan log names flow/pins_1.5.txt, and its stamp of the floorplan
inputs holds a settings.tcl whose md5 (5e618d98) is that of no commit.
R23c was built from working files of the tree before commit 98e4b92, with
a pin table written before the five pin moves that clear the flush macros,
and not from the scripts of 98e4b92 as R23 said.

Two faults of the Makefile let this happen. The floorplan stage was
defined before the Makefile set ``PIN_TABLE``, so its stamp left the pin
table out, and a changed table did not rebuild the floorplan. The same
order let a ``PIN_TABLE`` given in the environment reach the stamp while
the Makefile's own value, exported to the layout tool, chose the table
that was read, which is why R23 read one table and stamped another. The
pin plan and pin table are now set before the stages, so the floorplan is
rebuilt when the table's content changes, and a table of a trial can be
given on make's command line only.

The databases of the other three plans of R23 hold the same pins as
R23c, so all four plans were placed with one and the same pin table, and
not each with a table of its own as R23 said. The comparison among them
stands on equal pins. The layouts of R23c and R24 differ only in the three
pins above, and their margins by 2.6 ps of setup and 3.2 ps of hold.
