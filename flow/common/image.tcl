# Picture of a placed level for the run records. The display controls need the GUI, so the batch
# picture shows the default layers.
read_db $::env(STAGE_INPUT)
save_image -width 700 $::env(STAGE_OUTPUT)
