# Release 1.0's stage sums and results, written by make eco-1v0-sums-write from the build of run r25
46eae6141ffb7a344a463ce4a3172cf7dd95dd47950e1e92640c47138552cf0d chn_part/sources.sum
c65c2911bf1a83754cc94bee7f7effbd7c146b184137d70c52590b8df279c92c chn_part/netlist.sum
936573134823ee0db62518b0c958fc98443ac98933c7132b6ba975c35764143a chn_part/synth.sum
b61b6c40961c4def9adcf12090319d5c6788edebf983307ecacdebef3c238b96 chn_part/floorplan.sum
59eacc1ebc180030f8e9ad47ceb233e5f0462410ebee093fe5ac39b622830a86 chn_part/place.sum
55a3bb8df0e19d7124cd658d91797a0b570e339e9a6546ea41f6175742772140 chn_part/cts.sum
10ca84da6da55a4a4e222ac89416a37e81ff766f7383c77edbd15ba75672eb57 chn_part/grt.sum
b1ed1bf1136f0832300c13625d33839897bb8875fb13fbee32d2947a18e07394 chn_part/route.sum
83352e8ac7567d8488c3edc134347549bc882257cdb9becd4d228a51d1768c7b chn_part/eco.sum
94bbcdf5de7f5f2028dd16b53fa8aa4e9522a146230ee617e82992b406576795 degu_chn/sources.sum
a9da372d746cb9fdc63a08b39f914227e1c1073709e404b2e30508579548d85a degu_chn/netlist.sum
84e276002e6aa8e1dceb87579098fbd1df409bfd9ab26fa83b5d9cb391cfb36d degu_chn/synth.sum
8b078f92358341d434fc3a9e9317f9780323bee2160d1de7167220ebd3202c3c degu_chn/floorplan.sum
57ba4907ef12385fda57e88d72127bb89324ee04a157c0b6a61e4bb5caabc5db degu_chn/place.sum
2472fb9b2da7817cd7643cdd17cfa68e08d84a492fbe4f1409223ff61a11102c degu_chn/cts.sum
56685b80cc0fb547061bb4eb4be4be426565d1428fdeb9344b9e7a22e37ff652 degu_chn/grt.sum
ea5bb0cfac9fe9d1b717ad836f519f2f218288a154f38fa31ecd2e8bb9ac2101 degu_chn/route.sum
e8b6e4fb25e6f007f18d6a24899192032ca7a600440d8cbb7aea3dd05a0de9a9 degu_chn/eco.sum
7f6735b24de023899fb828af078991316802e1bd11a77840bb0421ab9dea566e chn_part/final.sum
08893a1b82799a4f76f20999f89c22427e5b3221de0f53c0d05cd741e9a64883 chn_part/final.odb
f86003ec299ce013cabd26ae3a8cbecbc918d61dcb9fc4fe537000edf6cc27b4 chn_part/final.v
ab95cc7f419d5bdde3a213b9544192f8e426cc6fb6c720e3bb1b6254beef74da chn_part/abstract/chn_part.lef
06f21846b79603c5f85112d2ffc844773802df0729498af6ac44ccae03901327 chn_part/abstract/chn_part_slow.lib
d4508e511d4dfd945c82109e277313355ffaefe2e4547307bb74eba2bb4eb741 chn_part/abstract/chn_part_fast.lib
af4f1fc2c605fbd251db4bc67ce53385c5b191364932fc806f38a41b1a3cee08 chn_part/abstract/chn_part_typical.lib
a13d058fa3177eb927481d0dcf9b07474b13ee008b66aaac7206813ae135157e degu_chn/final.odb
f38fc7da7a57db851c2e653a69ac54672a73a07e0e37fd5582f39c25de4d8cf7 degu_chn/final.v
4ef8f0e4989eddc3eb694924a89db4605c5d67c3cc7639a03f752b44a6fd14c2 degu_chn/abstract/degu_chn.lef
23abec3bf77f29ad1d949755bfbc92a567ca7523a22a22bf4b3db62fb6329e79 degu_chn/abstract/degu_chn_slow.lib
a8c805ab767f8e1fe1319491863a1b8074397b34a60ae8321ad66b39bc489d3f degu_chn/abstract/degu_chn_fast.lib
87f6afaef5742a3d300f3ae1e2ebea7edaeb1a337e88c1e77380dd2e540ebe3f degu_chn/abstract/degu_chn_typical.lib
