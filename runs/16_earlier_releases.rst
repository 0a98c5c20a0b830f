Run 16: releases 1.0 and 1.1 rebuilt from their commit
======================================================

A clean clone of commit ``732933c`` (release 1.1) in its own build folder, ``make eco THREADS=8``, beside run 17. It
rebuilt release 1.0's layout from synthesis through routing and then the ECO stage of release 1.1 on it, in 4 min
(wall).

.. code-block:: text

   sha256sum --check eco/base.sha256
   build/flow/5_route.def: OK
   ...
   nets rerouted (wires changed)                               9
   wire length added (um)                                 240.57
   ECO CHECK PASS

.. list-table::
   :header-rows: 1

   * - File
     - sha256 in run 16
     - Signed off in
   * - release 1.0, ``build/flow/5_route.def``
     - ``e8973896753f59a8…``
     - runs 10 and 11
   * - release 1.1, ``build/eco/flow/5_route.def``
     - ``f26bceb8de8ce40a…``
     - runs 12 and 14
   * - release 1.1, ``build/eco/flow/5_route.v``
     - ``6990397c8743683f…``
     - runs 12 and 14

Both routed databases came back byte for byte with the tools installed now. Release 1.0's came from the checkout of
``732933c``, whose rtl/, tb/ and layout scripts are release 1.0's; a checkout of ``a8454df`` itself was not built.
The sign-off of either release was not run again here.
