{
 "top": "tsc_cluster",
 "files": [
  "build/revision_c/rtl/common/tsc_cdc_handshake.sv",
  "build/revision_c/rtl/common/tsc_clock_gate.sv",
  "build/revision_c/rtl/common/tsc_reset_copy.sv",
  "build/revision_c/rtl/common/tsc_reset_sync.sv",
  "build/revision_c/rtl/common/tsc_sync.sv",
  "build/revision_c/rtl/sram/tsc_regfile_128x64.sv",
  "build/revision_c/rtl/sram/tsc_regfile_32x46.sv",
  "build/revision_c/rtl/sram/tsc_regfile_64x64.sv",
  "build/revision_c/rtl/sram/tsc_sram_256x64.sv",
  "build/revision_c/rtl/partition/tsc_crossbar.sv",
  "build/revision_c/rtl/partition/tsc_doc_loader.sv",
  "build/revision_c/rtl/partition/tsc_feature_bank.sv",
  "build/revision_c/rtl/partition/tsc_leaf_stage.sv",
  "build/revision_c/rtl/partition/tsc_level_stage.sv",
  "build/revision_c/rtl/partition/tsc_node_buffer.sv",
  "build/revision_c/rtl/partition/tsc_node_prefetch.sv",
  "build/revision_c/rtl/partition/tsc_partition.sv",
  "build/revision_c/rtl/partition/tsc_partition_control.sv",
  "build/revision_c/rtl/partition/tsc_score_accumulator.sv",
  "build/revision_c/rtl/partition/tsc_tree_loader.sv",
  "build/revision_c/rtl/cluster/tsc_apb_regs.sv",
  "build/revision_c/rtl/cluster/tsc_broadcast.sv",
  "build/revision_c/rtl/cluster/tsc_cluster.sv",
  "build/revision_c/rtl/cluster/tsc_doc_path.sv",
  "build/revision_c/rtl/cluster/tsc_score_path.sv",
  "build/revision_c/rtl/cluster/tsc_seq_credit.sv",
  "build/revision_c/rtl/cluster/tsc_seq_ingress.sv",
  "build/revision_c/rtl/cluster/tsc_seq_leaf.sv",
  "build/revision_c/rtl/cluster/tsc_sequencer.sv",
  "build/revision_c/rtl/cluster/tsc_status.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tsc_tb",
  "files": [
   "build/revision_c/tb/tsc_tb_pkg.sv",
   "build/revision_c/tb/tsc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=odd_trees",
   "+test=stalls",
   "+test=credit_late +delay=5",
   "+test=credit_late +delay=9",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=framing",
   "+test=registers",
   "+test=config"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tsc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "fakeregfile_32x46",
  "tsc_partition"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tsc_cluster.sdc"
  ]
 },
 "goal": {
  "figure": "scoring_overhead_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Scalable Inference of Decision Tree Ensembles: Flexible Design for CPU-FPGA Platforms",
   "Random Forest Architectures on FPGA for Multiple Applications"
  ]
 }
}
