# generated from the final database by make views-commit, do not edit
corner ss, final.odb, register clock pins, rising edge, late arrival from the clock port
group   clock      sinks    min_ps   mean_ps    max_ps  skew_ps
wt      clk_core    1065     300.7     304.0     308.5      7.8
ss      clk_core    4085     298.2     319.0     341.9     43.7
rp      clk_core     283     293.6     301.1     321.9     28.3
rb      clk_core     280     301.1     310.1     318.8     17.7
ro      clk_core     584     267.2     284.0     306.3     39.2
free    clk_core     328     314.2     319.7     334.6     20.4
cfg     clk_cfg      219     370.2     377.3     384.8     14.7
pix     clk_pix      203     130.5     132.3     133.9      3.4

clock      sinks insertion_ps   limit_ps  skew_ps   limit_ps
clk_core    6625        341.9      350.0     74.8       80.0
clk_cfg      219        384.8      420.0     14.7       80.0
clk_pix      203        133.9      350.0      3.4       80.0

gated clk_core 6297 of 6625 sinks, 95.0 %, limit 90.0 %
CHECK PASS trunk ss

corner ff, final.odb, register clock pins, rising edge, late arrival from the clock port
group   clock      sinks    min_ps   mean_ps    max_ps  skew_ps
wt      clk_core    1065     208.7     211.7     216.2      7.5
ss      clk_core    4085     201.7     218.0     235.3     33.6
rp      clk_core     283     195.0     203.4     221.9     26.9
rb      clk_core     280     203.3     211.0     218.2     14.9
ro      clk_core     584     182.0     198.5     220.7     38.8
free    clk_core     328     213.4     218.6     231.1     17.7
cfg     clk_cfg      219     241.5     248.7     256.3     14.8
pix     clk_pix      203      81.4      83.2      85.3      3.9

clock      sinks insertion_ps   limit_ps  skew_ps   limit_ps
clk_core    6625        235.3      350.0     53.4       80.0
clk_cfg      219        256.3      420.0     14.8       80.0
clk_pix      203         85.3      350.0      3.9       80.0

gated clk_core 6297 of 6625 sinks, 95.0 %, limit 90.0 %
CHECK PASS trunk ff
