rtl/clock_gate.v
rtl/sram_client_table.v
rtl/sram_tuple_bank.v
rtl/sram_bucket_array.v
rtl/slice_config.v
rtl/client_stage.v
rtl/tuple_lookup.v
rtl/action_merge.v
rtl/policer_profiles.v
rtl/policer_bucket.v
rtl/policer.v
rtl/result_stage.v
rtl/policy_slice.v
