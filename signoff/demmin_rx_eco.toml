include = ["signoff/demmin_rx.limits.toml", "signoff/demmin_rx.common.toml"]
name = "demmin_rx-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/demmin_rx.v"
def = "build/eco/demmin_rx/6_final.def"
gds = "build/eco/demmin_rx/final.gds"

# the kit's extra rules run on one core and take over an hour on this die; a release leaves them out too
[decks]
extra_rules = false

[frozen]
start = "build/demmin_rx/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the functional patch sweeps the gates of the old fan-in cones of u_aligner.paired and u_aligner.waiting that nothing reads any more (printed by the patch stage in 7_1_patch_cells.rpt); the spare scan flops are new flops on no clock tree, whose clock pins are tied low for a later metal-only change"
except = [
  "spare_*_flop",
  "_068513_", "_068511_", "_068510_", "_068509_", "_068508_", "_068507_", "_068506_", "_068504_", "_068503_", "_068502_",
  "_068501_", "_068500_", "_068499_", "_068498_", "_068497_", "_068496_", "_050468_", "_050467_", "_050466_", "_050465_",
  "_068495_", "_068494_", "_068490_", "_068489_", "_068488_", "_068487_", "_068484_", "_068486_", "_068485_", "_068467_",
  "_068465_", "_068466_", "_050464_", "_050461_", "_050463_", "_050462_", "_046895_", "_046894_", "_068472_", "_062006_",
  "_068493_", "_068492_", "_068483_", "_068482_", "_068480_", "_068479_", "_068478_", "_068477_", "_068476_", "_068469_",
  "_068468_", "_068471_", "_068470_", "_068463_", "_068461_", "_050460_", "_046893_", "_046892_", "_046890_", "_046888_",
  "_046887_", "_046886_", "_046885_", "_068462_", "_068475_", "_068512_", "_068460_", "_068457_", "_068456_", "_068455_",
  "_068454_", "_068453_", "_068452_", "_068451_", "_068450_", "_068449_", "_068448_", "_068447_", "_068446_", "_068445_",
  "_068444_", "_068418_", "_050459_", "_050458_", "_050457_", "_050456_", "_050455_", "_068443_", "_068442_", "_068441_",
  "_068440_", "_068438_", "_068437_", "_063529_", "_068436_", "_068434_", "_068433_", "_068432_", "_068431_", "_068429_",
  "_068428_", "_068417_", "_068416_", "_068414_", "_050454_", "_050452_", "_050451_", "_050449_", "_050448_", "_050447_",
  "_068426_", "_068425_", "_068423_", "_068422_", "_068421_", "_068420_", "_068411_", "_068410_", "_068409_", "_068408_",
  "_068407_", "_068406_", "_068405_", "_050445_", "_050444_", "_068419_", "_068459_", "_068280_", "_068279_", "_068262_",
  "_068257_", "_068235_", "_050439_", "_068229_", "_068278_", "_068268_", "_068261_", "_068260_", "_068259_", "_068267_",
  "_068263_", "_068253_", "_068252_", "_068254_", "_068266_", "_068265_", "_050441_", "_050440_", "_050438_", "_050436_",
  "_050437_", "_068227_", "_068228_", "_068234_", "_068264_", "_068255_", "_068248_", "_068247_", "_068243_", "_068256_",
  "_068242_", "_068233_", "_068226_", "_068220_", "_068225_", "_068224_", "_050435_", "_047531_", "_047530_", "_047529_",
  "_068223_",
]

# the late change moves no cell of the start
[[goal]]
figure = "cells_moved"
max = 0

# 600 ns of skew and 8 cycles of valid gaps held back on the later lane, in each skew run
[[goal]]
figure = "bench_min_paired_skew_cycles"
min = 85
