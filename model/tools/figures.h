#pragma once

#include <map>
#include <string>

int run_figures(const std::map<std::string, std::string>& options);
