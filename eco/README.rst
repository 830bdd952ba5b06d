ECO scripts and patches
=======================

The scripts and patches of the two ECOs, kept as they stand at the commits at
which they run. The current layout needs neither: both changes are in the RTL
(ECO 1 from release 1.2, ECO 2 from release 1.4). Nothing in this folder is
read by make, CI or the sign-off configurations of the current tree, and the
paths inside each file are those of its commit (``eco/eco1.patch``,
``flow/eco1.tcl`` and so on, without the ``eco1/`` or ``eco2/`` level). To run
one, check out its commit and follow ``doc/eco1.rst`` or ``doc/eco2.rst``.

.. list-table::
   :header-rows: 1

   * - folder
     - ECO
     - runs at
   * - ``eco1/``
     - ECO 1, the CRC counting rule on release 1.0.1's database (release 1.1)
     - 3a1c190
   * - ``eco2/``
     - ECO 2, the check enable's late copy on a spare flop of release 1.3's
       database (release 1.3.1)
     - 5c6a6a2

Each folder holds the ECO's patch of the RTL and testbench, its design file,
its routed-database stage (``flow/``), its make include (``make/``), its
sign-off configurations (``signoff/``) and the script of its region picture
(``scripts/``); ECO 2's also holds the lists of the registers and spare cells
it uses. Their tests, fault patches and the synthesis and equivalence rules of
the patched copies are at the same commits.
