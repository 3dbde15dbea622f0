# Digests of release 1.1 of Witherite-LPM, the start of the metal change of release 1.2
#
# Measured with checks/release_digest.py --write on the files of the release 1.1 build (commit
# 556a926). The plain sha256 of both GDS equals what views/MANIFEST lists for release 1.1:
# lpm_top/lpm_top.gds e8902859b0047d6f1956065f36869f9e92efebf9daa0a1001e88c73540e9b480
# lpm_trie/lpm_trie.gds f17eb0341ad77eb6693a5c1501d33be5c430239d3286f30de108ffde5dc97a59
# The partition's LEF and Liberty views are those of the build's views folder, which the top
# was built on. The hand-off copies that the manifest lists carry a header of their own.
#
# kind gds: sha256 of the stream with the BGNLIB and BGNSTR dates zeroed
# kind file: sha256 of the file as it stands
#
# kind name sha256
gds lpm_top/lpm_top.gds 72f6c0ee70441acd4fa6d0e9158f5ef3f79d930b82af180def397d86f954dc69
file lpm_top/lpm_top.def 621df87a16135967de23128ca12218a64144a6ffbec4c362b8cc2bc8d828e406
gds lpm_trie/lpm_trie.gds a579ee547aaf39ee00f30f324c9a765fa3961c89ed71227c182f333355e0c5de
file lpm_trie/lpm_trie.def 5691526f884b9e9aa0958ecd75737f87aa30c69657b3882e078b94dddf3e880c
file lpm_trie/lpm_trie.lef 134000cbb571783c9e4464f5dbb1aeeaf42bc1e2eb4d43dcee527ab8b9806a8c
file lpm_trie/lpm_trie_slow.lib 54cb1021b242f19ed6b78db649bd91ac745082919a4536ab759a5ea43b4393c7
file lpm_trie/lpm_trie_typical.lib 38db3c797a79df9c9d3c44496ebebb6c9fd9e51d396ddbdc94516610e76dc758
file lpm_trie/lpm_trie_fast.lib 49aee8e28ede72c3299bc3184ecbb652e62661c54658fc8f3666b583a3da555f
