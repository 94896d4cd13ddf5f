run,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
2026-12-23-stubs,scratch stubs,place,,,,,0.0997,,44458,flow trial on stub units; not timed by mode
2026-12-23-place,e4f4897ff98e,place,fast,-165.3,-193409.1,48.7,0.0991,,51091,SS; placement parasitics; ideal clocks; no timing repair
2026-12-23-place,e4f4897ff98e,place,slow,531.8,0.0,48.7,0.0991,,51091,SS; placement parasitics; ideal clocks
2026-12-23-place,e4f4897ff98e,place,shift,658.8,0.0,48.7,0.0991,,51091,SS; placement parasitics; ideal clocks
