# TECHNOLOGY, CELLS AND SRAM
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
