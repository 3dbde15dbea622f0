# Digests of release 2.0 of Witherite-LPM, the base of metal revision 1 (release 2.1)
#
# Measured with checks/release_digest.py --write on the files of the release 2.0 build (a fresh
# checkout of c07b5b3). The plain sha256 of both GDS and of the four hand-off files equals what
# views/MANIFEST lists for release 2.0:
# lpm_top/lpm_top.gds 0395cb9c0a5738ca387d4da75ce1a7c71d747735c674178e3d8d1549c9e8cbae
# lpm_trie/lpm_trie.gds 9e97ba9db28a784a59dcd1c6258c0c12879d6f848092dcb9b2ffa5e78f1c02be
# The netlists and abstracts are the hand-off copies of make handoff.
#
# kind gds: sha256 of the stream with the BGNLIB and BGNSTR dates zeroed
# kind file: sha256 of the file as it stands
#
# kind name sha256
gds lpm_top/lpm_top.gds fdd1bee39f1913fd9cebd48049c881881702106928417c4e25897f3e70f08953
file lpm_top/lpm_top.def 37bde0f7281f8a4e412347c93d1affdd93bd69d249dceff3a43ce25fa73dd76b
file lpm_top/lpm_top.v 6a62cca445a647b64e6b6bfc4c377acf65993d0f20e23dd9932d3ecc3ccc8e71
file lpm_top/lpm_top.lef 2848b3f2be19fcfddca4664075b54c6e09b63fb2695b8e2726301a3fe01d82e0
gds lpm_trie/lpm_trie.gds 5e1955b78719d3659c24b34590570643e332382968492d969dc31323ceaee959
file lpm_trie/lpm_trie.def b6198e3969d2eeeff9c03844a63757c14e2df5fd1b77859fc9ae1a6c90bd24ca
file lpm_trie/lpm_trie.v 85de9257fb22f114c1d1d95f5c5d24271281faa7929147269239eebed3336de3
file lpm_trie/lpm_trie.lef aa46e6e20857a9e45f6711bd2bbda63743bcf333965b117e39b54f8a822dad09
