# ==============================================================
# finish.tcl
# GDS merge of the final layout and its picture
# ==============================================================

source flow/backend_settings.tcl

set top_module wigton_tq
set def        $backend_dir/final.def
set gds        $backend_dir/$top_module.gds
set picture    $backend_dir/$top_module.png

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------
# KLayout streams the DEF with the kit's layer map and takes every
# cell from the kit's and the SRAMs' GDS. It runs in the DEF's own
# folder and gets every LEF by its full path, because a LEF looked up
# from another folder is missed with only a warning, and the vias that
# it defines with it.
set lefs    [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)]
set layouts [list $::env(CELL_GDS) {*}$::env(SRAM_GDS)]
set here [pwd]
cd [file dirname $def]
exec strm2gds [file tail $def] [file tail $gds] \
    --lefdef-no-implicit-lef \
    --lefdef-map $::env(LAYER_MAP) \
    --lefdef-lefs [join $lefs ,] \
    --lefdef-macro-resolution-mode 2 \
    --lefdef-lef-layouts [join $layouts ,] 2>@1
cd $here
puts "finish: $gds, [file size $gds] bytes"

# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------
foreach lef $lefs {
    read_lef $lef
}
read_def $def
save_image -width $picture_width $picture
puts "finish: $picture"
