ci-08: CI on the deep-memory derivative
======================================

``.ci/run`` from a clean clone of commit bc1fcf9 with an empty HOME, the first CI run on the deep-memory derivative (CI_GRADE dm). It passed in 715 s, 11.9 minutes:

::

   ci: ci-signoff-cluster pass
   ci: summary
   ci-inputs            pass      3 s
   ci-signoff-tile      pass      6 s
   ci-flow              pass     30 s
   ci-equiv             pass      6 s
   ci-early-tile        pass    163 s
   ci-early-cluster     pass    105 s
   ci-signoff-cluster   pass    715 s
   total                -       715 s
   exit 0
