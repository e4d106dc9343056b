Changes after sign-off
======================

This folder holds a change of function that must reach the signed-off block in the metal layers alone.
The sources in ``rtl/`` and ``tb/`` stay as they were signed off, so that ``make gds`` rebuilds the
base layout exactly, and the change lives here as patches against them.

How a change goes in
--------------------

Write the RTL change, and the testbench change that tests it, in a scratch copy of the project, and
save each as a patch from the project's root that ``patch -p1`` applies (``git diff`` gives one). The
patches are applied in name order, so name them to that end, for example ``01_rtl.patch`` and
``02_bench.patch``. Each must apply exactly, without offset or fuzz, to ``rtl/`` and ``tb/`` and to
the patches before it. Give the specification's new text with the change.

``make metal`` then applies the patches to a copy in ``build/metal``, synthesizes the copy like the
base, and maps the difference as one change onto the spare cells of the routed partition. It stops
when the change needs more than spares and new wires, or when a changed path misses its slack. The
summary in ``build/xdb_slice/reports/asap7/xdb_slice/metal/metal_summary.txt`` gives the spares used,
the pins moved, the nets routed again, the router's violations and the slack through the new nets.

Before sign-off, run ``make metal-except-list``. It writes the spares that the change uses and the
cells whose pins it moves into the ``[frozen]`` exceptions of ``signoff/xdb_slice_metal.toml``, which
``make metal-except`` then compares with the plan. ``make signoff`` builds the base, applies the
change and signs off both levels with ``signoff/xdb_slice_metal.toml`` and
``signoff/alvar_xdb_metal.toml``.

With no patch here, ``make metal`` prints one line saying that the stage is skipped, and ``make
signoff`` signs off the base levels as the released block.

Trying the stage on a new base
------------------------------

``make metal-trial`` runs the stage with the one-gate trial change of ``tests/cases/metal_trial.patch``
in place of the patches here, in folders of its own, and signs off the partition with
``tests/cases/xdb_slice_metal_trial.toml``. The trial is no function of the block and is never
released. Its exceptions follow the base layout, so after a new base run ``make
metal-trial-except-list`` before ``make metal-trial``.
