# Cell and SRAM views of one corner, slow or fast

proc read_timing_libraries {corner} {
  set stem [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${stem}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${stem}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${stem}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${stem}_nldm_211120.lib.gz
  }

  # The SRAMs have typical views only.
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
}
