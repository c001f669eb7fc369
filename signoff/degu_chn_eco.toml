# Top level, release 1.1: the register port ECO on release 1.0's routed top
include = ["signoff/degu_chn.limits.toml", "signoff/degu_chn.shared.toml"]
name = "degu_chn-eco"
design = "designs/degu_chn_eco.json"
patience = 4

[files]
synth = "build/eco/degu_chn/synth.v"
odb = "build/eco/degu_chn/final.odb"
gds = "build/eco/degu_chn/final.gds"

[frozen]
start = "build/degu_chn/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the register port patch removes idle_seen and the 1.0 gates of every cone that it changes, and adds the bus_addr and bus_write registers; no start cell moves"
# except list written by eco/frozen_except.py from the ECO stage's log
except = [
  "u_core_regs.idle_seen$_SDFFE_PN0N_", "_8834_", "_8833_", "_8832_", "_8831_", "_8830_",
  "_8829_", "_8813_", "_8827_", "_8826_", "_8825_", "_8817_",
  "_8816_", "_8815_", "_9058_", "_9057_", "place1858", "_6645_",
  "_6644_", "_6647_", "_6646_", "_6649_", "_6648_", "_6651_",
  "_6650_", "_6653_", "_6652_", "_6655_", "_6654_", "_6657_",
  "_6656_", "_8891_", "_8890_", "_6597_", "_6596_", "_6659_",
  "_6658_", "_6599_", "_6598_", "_6601_", "_6600_", "_6603_",
  "_6602_", "_6605_", "_6604_", "_6607_", "_6606_", "_6609_",
  "_6608_", "_6611_", "_6610_", "_6613_", "_6612_", "_6615_",
  "_6614_", "_6620_", "_6619_", "_6661_", "_6660_", "_6622_",
  "_6621_", "_6624_", "_6623_", "_6626_", "_6625_", "_6628_",
  "_6627_", "_6630_", "_6629_", "_6632_", "_6631_", "_6634_",
  "_6633_", "_6636_", "_6635_", "_6638_", "_6637_", "_6643_",
  "_6642_", "_6663_", "_6662_", "place1574", "place1576", "place1534",
  "_6592_", "_9002_", "hold2317", "_9001_", "_8997_", "_8996_",
  "_6570_", "_6569_", "_6572_", "_6571_", "_6574_", "_6573_",
  "_6576_", "_6575_", "_6578_", "_6577_", "_6580_", "_6579_",
  "_6582_", "_6581_", "_8862_", "_8861_", "_6524_", "_6523_",
  "_6584_", "_6583_", "_6526_", "_6525_", "_6528_", "_6527_",
  "_6530_", "_6529_", "_6532_", "_6531_", "_6534_", "_6533_",
  "_6536_", "_6535_", "_6538_", "_6537_", "_6541_", "_6540_",
  "_6543_", "_6542_", "_6546_", "_6545_", "_6586_", "_6585_",
  "_6548_", "_6547_", "_6550_", "_6549_", "_6552_", "_6551_",
  "_6554_", "_6553_", "_6556_", "_6555_", "_6558_", "_6557_",
  "_6560_", "_6559_", "_6563_", "_6562_", "_6565_", "_6564_",
  "_6568_", "_6567_", "place1537", "place1536", "_6588_", "_6587_",
  "place1535", "_6519_", "_6719_", "_6718_", "_6721_", "_6720_",
  "_6723_", "_6722_", "_6726_", "_6725_", "_6728_", "_6727_",
  "_6730_", "_6729_", "_6732_", "_6731_", "place2033", "_9044_",
  "_9043_", "_6673_", "_6672_", "_6734_", "_6733_", "_6675_",
  "_6674_", "_6677_", "_6676_", "_6679_", "_6678_", "_6682_",
  "_6681_", "_6684_", "_6683_", "_6686_", "_6685_", "_6688_",
  "_6687_", "_6690_", "_6689_", "_6693_", "_6692_", "_6695_",
  "_6694_", "_6737_", "_6736_", "_6697_", "_6696_", "_6699_",
  "_6698_", "_6701_", "_6700_", "_6704_", "_6703_", "_6706_",
  "_6705_", "_6708_", "_6707_", "_6710_", "_6709_", "_6712_",
  "_6711_", "_6715_", "_6714_", "_6717_", "_6716_", "_6739_",
  "_6738_", "_6747_", "_6746_", "_6745_", "place1569", "_6749_",
  "place1533", "_6748_", "_6752_", "_6751_", "_6754_", "_6753_",
  "place1860", "_6756_", "_6755_", "place1861", "_6758_", "place1532",
  "_6757_", "_6760_", "_6759_", "place1862", "_6762_", "_6761_",
  "place1863", "_6764_", "place1531", "_6763_", "_8991_", "_8990_",
  "place1864", "_6741_", "_6740_", "place1865", "_6743_", "_6742_",
  "place1866", "_6770_", "_6769_", "place1572", "place1570", "place1571",
  "place1573", "_6668_", "_9056_", "_9055_", "_9054_", "_9053_",
  "_9038_", "_9037_", "_9036_", "_9035_", "_9034_", "_9033_",
  "_9032_", "_9031_", "_8924_", "_8923_", "_8919_", "_8994_",
  "_8993_", "_8918_", "_8992_", "_9047_", "_9046_", "_8860_",
  "_8859_", "_8711_", "_8710_", "_8709_", "_8045_", "_8044_",
  "_8043_", "_8042_", "_8040_", "_8039_", "_8038_", "_8700_",
  "_8695_", "_8704_", "_8703_", "_8701_", "_7996_", "_7995_",
  "_7994_", "_7993_", "_7992_", "place2146", "_8001_", "_8000_",
  "_7999_", "_7998_", "_7997_", "place2147", "_8005_", "_8004_",
  "_8003_", "place1878", "_8002_", "_8010_", "_8009_", "_8008_",
  "_8007_", "_8006_", "place2148", "_8014_", "_8013_", "_8012_",
  "place1877", "_8011_", "_8019_", "_8018_", "_8017_", "_8016_",
  "_8015_", "place2149", "_8023_", "_8022_", "_8021_", "place1876",
  "_8688_", "_8687_", "_8686_", "place1872", "_8685_", "_7898_",
  "_7897_", "_7896_", "_7889_", "place1909", "_7888_", "_8028_",
  "_8027_", "_8026_", "_8025_", "_8024_", "place2150", "_7909_",
  "_7908_", "_7905_", "place1908", "_7912_", "_7911_", "_7910_",
  "place1907", "_7915_", "_7914_", "_7913_", "place1906", "_7924_",
  "_7923_", "_7922_", "_7919_", "_7917_", "place2151", "_7927_",
  "_7926_", "_7925_", "place1905", "_7930_", "_7929_", "_7928_",
  "place1904", "_7933_", "_7932_", "_7931_", "place1903", "_7939_",
  "_7938_", "_7937_", "_7936_", "_7935_", "place2152", "_7943_",
  "_7942_", "_7941_", "place1883", "_7940_", "_7947_", "_7946_",
  "_7945_", "place1882", "_7944_", "_8032_", "_8031_", "_8030_",
  "place1875", "_7952_", "_7951_", "_7950_", "place1881", "_7948_",
  "_7957_", "_7956_", "_7955_", "_7954_", "_7953_", "place2153",
  "_7963_", "_7962_", "_7960_", "place1880", "_7958_", "_7968_",
  "_7967_", "_7966_", "_7965_", "place1879", "_7964_", "_7972_",
  "_7971_", "_7970_", "place1902", "_7977_", "_7976_", "_7975_",
  "_7974_", "_7973_", "place2154", "_7980_", "_7979_", "_7978_",
  "place1901", "_7983_", "_7982_", "_7981_", "place1900", "_7986_",
  "_7985_", "_7984_", "place1899", "_7991_", "_7990_", "_7989_",
  "_7921_", "_7988_", "_7987_", "place2155", "_8037_", "_8036_",
  "_8035_", "_7895_", "_7891_", "_8034_", "place1488", "_7886_",
  "_7885_", "place1559", "_8033_", "_7878_", "place2156", "_8705_",
  "_8699_", "_8698_", "place2158", "_8696_", "_8702_", "_8691_",
  "_7901_", "_8694_", "_8679_", "_8678_", "_7678_", "_7677_",
  "hold2762", "_7680_", "_7679_", "hold2760", "_7682_", "_7681_",
  "hold2780", "_7684_", "_7683_", "hold2746", "_7686_", "_7685_",
  "hold2778", "_7688_", "_7687_", "hold2753", "_7690_", "_7689_",
  "hold2782", "_8677_", "_8676_", "_7632_", "_7631_", "hold2734",
  "_7692_", "_7691_", "hold2749", "_7634_", "_7633_", "hold2730",
  "_7636_", "_7635_", "hold2732", "_7638_", "_7637_", "hold2692",
  "_7640_", "_7639_", "hold2720", "_7642_", "_7641_", "hold2723",
  "_7644_", "_7643_", "hold2725", "_7646_", "_7645_", "hold2700",
  "_7649_", "_7648_", "hold2711", "_7651_", "_7650_", "hold2704",
  "_7654_", "_7653_", "hold2678", "_7694_", "_7693_", "hold2744",
  "_7656_", "_7655_", "hold2683", "_7658_", "_7657_", "hold2685",
  "_7660_", "_7659_", "hold2708", "_7662_", "_7661_", "hold2690",
  "_7664_", "_7663_", "hold2713", "_7666_", "_7665_", "hold2715",
  "_7668_", "_7667_", "hold2698", "_7671_", "_7670_", "place1560",
  "hold2688", "_7673_", "_7672_", "hold2702", "_7676_", "_7675_",
  "hold2799", "_7696_", "_7695_", "_7627_", "hold2766", "_8717_",
  "_8716_", "_8715_", "_8714_", "_8713_", "_8708_", "_8697_",
  "_7749_", "_7748_", "_6744_", "hold2676", "_7752_", "_7751_",
  "_7750_", "hold2653", "_7755_", "_7754_", "_7753_", "place1859",
  "hold2655", "_7757_", "_7756_", "_7760_", "_7759_", "_7758_",
  "hold2657", "_7763_", "_7762_", "_7761_", "hold2660", "_7765_",
  "_7764_", "_7767_", "_7766_", "_7769_", "_7768_", "_8681_",
  "_8680_", "_7745_", "_7744_", "_7747_", "_7746_", "_7771_",
  "_7770_", "_7740_", "_7738_", "_7731_", "_7715_", "_9062_",
  "_6667_", "u_ahb_regs.bus_addr[0]$_DFFE_PP_", "u_ahb_regs.bus_addr[10]$_DFFE_PP_", "u_ahb_regs.bus_addr[11]$_DFFE_PP_", "u_ahb_regs.bus_addr[12]$_DFFE_PP_", "u_ahb_regs.bus_addr[1]$_DFFE_PP_",
  "u_ahb_regs.bus_addr[2]$_DFFE_PP_", "u_ahb_regs.bus_addr[3]$_DFFE_PP_", "u_ahb_regs.bus_addr[4]$_DFFE_PP_", "u_ahb_regs.bus_addr[5]$_DFFE_PP_", "u_ahb_regs.bus_addr[6]$_DFFE_PP_", "u_ahb_regs.bus_addr[7]$_DFFE_PP_",
  "u_ahb_regs.bus_addr[8]$_DFFE_PP_", "u_ahb_regs.bus_addr[9]$_DFFE_PP_", "u_ahb_regs.bus_write$_DFFE_PP_",
]

# The patch changes the next state of 222 register and clock gate inputs: the request and command
# registers with their staged halves and read data, the handshake flags, and the 14 new bits. The
# ECO copies about three gates an endpoint, with a delay buffer where hold needs one and a drive
# buffer or a copy of a loaded 1.0 gate where slew or setup needs one, four cells at most, and the
# old cones it removes are no larger.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 700

# Every added or removed cell takes at most two nets that the ECO leaves otherwise untouched into
# the rerouted set, and the router's violations a few more.
[[goal]]
figure = "nets_rerouted"
max = 2800
