# Global route ending

# Take back the extra hold asked of the SRAM clock pins during repair
unset_clock_uncertainty -hold $::macro_clock_sinks
