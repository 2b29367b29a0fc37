Release 1.1 ECO
===============

These files made release 1.1: the power-good time-out brought into release 1.0's routed top by a
functional ECO (Novarupta-OVL specification, Late changes). The current layout is built from the
current RTL with no ECO stage, so nothing here is part of the build or of continuous integration.

They run at commit 3aab93a, where each file stands at the same path below the repository's root
(``flow/``, ``scripts/``, ``rtl/``, ``signoff/``) and the Makefile holds their stages: in a clone
of that commit, ``make all`` builds release 1.1 through the ECO, and ``make release-1.0`` builds
release 1.0 from ``rtl/release_1.0``.

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``rtl/release_1.0/``, ``rtl/ovl_top_1.0.f``
     - Release 1.0's RTL of the changed modules, the base netlist of the ECO
   * - ``scripts/eco_cones.py``
     - The functional patch: the changed registers' fan-in cones, from the new netlist into the
       routed database
   * - ``flow/ovl_top/eco_settings.tcl``, ``eco_critical.tcl``, ``eco_patch.tcl``, ``eco_hold.tcl``,
       ``eco_route.tcl``, ``eco_fix.tcl``
     - The ECO stages: critical nets, patch, hold repair, the route with other wires held, and
       repair on extracted wires
   * - ``scripts/eco_frozen.py``, ``signoff/ovl_top.frozen.toml``
     - The sign-off's ``[frozen]`` table of the ECO, from its start and final layouts
   * - ``scripts/eco_counts.py``, ``scripts/eco_picture.py``
     - The ECO's counts and picture for its run record
