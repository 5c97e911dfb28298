tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv
