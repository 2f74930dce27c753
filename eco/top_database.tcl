# The ECO revision's top: the base top's final layout read again over the ECO slice's abstract
set platform $::env(FLOW_HOME)/platforms/asap7
set eco_slice $::env(ECO_SLICE)
set eco_top $::env(ECO_TOP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $eco_slice/views/qm_slice.lef
read_def build/qm_top/6_final.def

write_db $eco_top/6_final.odb
