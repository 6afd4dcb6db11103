`verilator_config
// The macro models stand in for the kit's SRAMs in simulation only, with a test hook that ORs a
// seeded fault into the read data; synthesis and layout take the kit's Liberty and LEF views, so
// the models are read for their ports and behaviour and are not held to the RTL's lint.
lint_off -file "*rtl/models/*.v"
