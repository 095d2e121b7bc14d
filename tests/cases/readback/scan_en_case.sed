# Resolved constraints without the case value of scan_en, as the level's layout setup leaves them
/^set_case_analysis [^ ]* \[get_ports {scan_en}\]$/d
