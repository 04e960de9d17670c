// ----------------------------------------------------------------------------
// tsc_binds.sv   Binds the invariant checks into the RTL
// ----------------------------------------------------------------------------

// The invariants hold only after a reset has acted. They stay out of the
// RTL, because sign-off's gate-level runs start the RTL parts from random
// and all-ones states, where an internal invariant may fail before reset.

bind tsc_seq_credit        tsc_seq_credit_checks        u_checks (.*);
bind tsc_seq_ingress       tsc_seq_ingress_checks       u_checks (.*);
bind tsc_seq_leaf          tsc_seq_leaf_checks          #(.DEPTH(DEPTH)) u_checks (.*);
bind tsc_sequencer         tsc_sequencer_checks         #(.TREE_BEATS(TREE_BEATS), .LEAF_SWITCH(LEAF_SWITCH), .CREDIT_FIRST(CREDIT_FIRST)) u_checks (.*);
bind tsc_partition_control tsc_partition_control_checks u_checks (.*);
bind tsc_tree_loader       tsc_tree_loader_checks       u_checks (.*);
bind tsc_doc_path          tsc_doc_path_checks          u_checks (.*);
bind tsc_score_path        tsc_score_path_checks        #(.FIFO_DEPTH(FIFO_DEPTH)) u_checks (.*);
bind tsc_broadcast         tsc_broadcast_checks         u_checks (.*);

// The register file checks sit in the macro models, whose pins stay in place
// when the RTL above them is flattened
bind fakeregfile_64x64  tsc_regfile_checks #(.ADDRESS_WIDTH(6)) u_checks (.*);
bind fakeregfile_128x64 tsc_regfile_checks #(.ADDRESS_WIDTH(7)) u_checks (.*);
bind fakeregfile_32x46  tsc_regfile_checks #(.ADDRESS_WIDTH(5)) u_checks (.*);
