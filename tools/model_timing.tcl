# Layout-tool timer setting for the grade top's hand-off timing models

# flow/handoff_model.tcl sources this file before it writes a model, when
# tools/handoff.mk names it (the grade's top only).
# By default laypnr times the inputs of a gate that one signal drives as if
# they switched together; sign-off's timer takes each input's arc alone. On
# the grade's top that left the models' worst output setup at
# pkt_in_tready 3.1 to 5.4 ps and their worst input hold 3.0 to 3.4 ps
# below sign-off's, against the 3 ps that the read-back allows. With each
# input timed alone, every one of the grade top's model read-backs came
# within 0.3 ps of sign-off (record 023).
set_joint_inputs 0
