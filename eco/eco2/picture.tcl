source build/tech/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the spares in use and the nets of the change, highlighted; highlighting needs the GUI, which runs offscreen
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "NULL"} {
        if {[string match eco2_* [[$iterm getNet] getName]]} {
          select -type Inst -name [$inst getName] -highlight 0
        }
      }
    }
  }
}
select -type Net -name eco2_* -highlight 1
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false}]
save_image -resolution 0.1 -area {0 0 302.616 77.76} {*}$options $::env(PICTURE_PNG)

# the clusters in use, between the input stage's head and the register block
save_image -resolution 0.015 -area {115 40 160 77} {*}$options $::env(PICTURE_ZOOM_PNG)
exit
