# Release 1.0's stage sums, written by make eco-1v0-sums-write from the build of run r25
46eae6141ffb7a344a463ce4a3172cf7dd95dd47950e1e92640c47138552cf0d chn_part/sources.sum
c65c2911bf1a83754cc94bee7f7effbd7c146b184137d70c52590b8df279c92c chn_part/netlist.sum
936573134823ee0db62518b0c958fc98443ac98933c7132b6ba975c35764143a chn_part/synth.sum
b61b6c40961c4def9adcf12090319d5c6788edebf983307ecacdebef3c238b96 chn_part/floorplan.sum
59eacc1ebc180030f8e9ad47ceb233e5f0462410ebee093fe5ac39b622830a86 chn_part/place.sum
55a3bb8df0e19d7124cd658d91797a0b570e339e9a6546ea41f6175742772140 chn_part/cts.sum
10ca84da6da55a4a4e222ac89416a37e81ff766f7383c77edbd15ba75672eb57 chn_part/grt.sum
b1ed1bf1136f0832300c13625d33839897bb8875fb13fbee32d2947a18e07394 chn_part/route.sum
83352e8ac7567d8488c3edc134347549bc882257cdb9becd4d228a51d1768c7b chn_part/eco.sum
7f6735b24de023899fb828af078991316802e1bd11a77840bb0421ab9dea566e chn_part/final.sum
1292aee477d1821546a217857c8d6da933a739e08593d2330fbb55af196f3820 chn_part/abstract.sum
94bbcdf5de7f5f2028dd16b53fa8aa4e9522a146230ee617e82992b406576795 degu_chn/sources.sum
a9da372d746cb9fdc63a08b39f914227e1c1073709e404b2e30508579548d85a degu_chn/netlist.sum
84e276002e6aa8e1dceb87579098fbd1df409bfd9ab26fa83b5d9cb391cfb36d degu_chn/synth.sum
8b078f92358341d434fc3a9e9317f9780323bee2160d1de7167220ebd3202c3c degu_chn/floorplan.sum
57ba4907ef12385fda57e88d72127bb89324ee04a157c0b6a61e4bb5caabc5db degu_chn/place.sum
2472fb9b2da7817cd7643cdd17cfa68e08d84a492fbe4f1409223ff61a11102c degu_chn/cts.sum
56685b80cc0fb547061bb4eb4be4be426565d1428fdeb9344b9e7a22e37ff652 degu_chn/grt.sum
ea5bb0cfac9fe9d1b717ad836f519f2f218288a154f38fa31ecd2e8bb9ac2101 degu_chn/route.sum
e8b6e4fb25e6f007f18d6a24899192032ca7a600440d8cbb7aea3dd05a0de9a9 degu_chn/eco.sum
38304299e81ca33e00a7ceebed3905ad79ca5bfc2d4b04e0699d37967cd87dcd degu_chn/final.sum
f3f35c31f5f80d097b355152d063489141cb22edec1e7f4de0542a903da7605b degu_chn/abstract.sum
