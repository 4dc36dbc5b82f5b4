Run 85: release 1.4, the metal change on release 1.3's rebuilt base
====================================================================

@@CHECKOUT@@

The base is release 1.3's
-------------------------

@@BASE@@

The stage stops on a wrong base
-------------------------------

@@WRONG@@

The slice's change
------------------

@@SLICE@@

The top's change
----------------

@@TOP@@

Sign-off
--------

@@SIGNOFF@@

Before and after
----------------

@@TABLE@@

Step times
----------

@@TIMES@@

The new bench cases
-------------------

@@BENCH@@

Unchecked and open
------------------

@@OPEN@@
