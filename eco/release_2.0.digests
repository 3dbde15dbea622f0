# Digests of the release 2.0 partition, which later releases build unchanged
#
# Measured with checks/release_digest.py --write on the files of the release 2.0 build (a fresh
# checkout of c07b5b3). The plain sha256 of the GDS equals what views/MANIFEST lists for
# release 2.0:
# lpm_trie/lpm_trie.gds 9e97ba9db28a784a59dcd1c6258c0c12879d6f848092dcb9b2ffa5e78f1c02be
# The netlist and abstract are the hand-off copies of make handoff.
#
# kind gds: sha256 of the stream with the BGNLIB and BGNSTR dates zeroed
# kind file: sha256 of the file as it stands
#
# kind name sha256
gds lpm_trie/lpm_trie.gds 5e1955b78719d3659c24b34590570643e332382968492d969dc31323ceaee959
file lpm_trie/lpm_trie.def b6198e3969d2eeeff9c03844a63757c14e2df5fd1b77859fc9ae1a6c90bd24ca
file lpm_trie/lpm_trie.v 85de9257fb22f114c1d1d95f5c5d24271281faa7929147269239eebed3336de3
file lpm_trie/lpm_trie.lef aa46e6e20857a9e45f6711bd2bbda63743bcf333965b117e39b54f8a822dad09
