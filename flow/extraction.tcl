# Extraction as sign-off does it: the platform's nominal rules, with wire
# capacitance 12% higher at the slow corner and 12% lower at the fast one.
# The via resistance per cut is the technology LEF's, because the
# platform's RC script leaves a tenth of it in the database.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Extraction rewrites the wires that it reads, so it must not run in a
# session that routes or writes a database.
proc extract_corners {prefix corners} {
    global via_resistance wire_cap_scale platform_dir
    dict for {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
        # the factor applies to the extracted values, not to the last
        # adjusted ones
        set scale [dict get $wire_cap_scale $corner]
        adjust_rc -cc_factor $scale -gndc_factor $scale
        write_spef ${prefix}_$corner.spef
    }
}
