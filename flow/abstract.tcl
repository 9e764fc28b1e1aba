# Abstract of a routed level

read_db $::env(STAGE_INPUT)
write_abstract_lef $::env(ABSTRACT_OUTPUT)
