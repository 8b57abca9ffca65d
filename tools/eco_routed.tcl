# laypnr hook for the ECO's setup pass (flow/eco.tcl), sourced where the flow's own repair
# leaves setup below zero at the slow corner. laypnr's repair of a routed database
# extracts, repairs, routes the changed nets and extracts again in rounds, and undoes a
# round that loses. On run 63's top it took -0.5 ps to +1.3 ps. Hold is left to the ECO's
# hold pass, which sees both corners.
source [file dirname [info script]]/repair.tcl
repair_routed_timing -skip_hold -setup_margin 3 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
