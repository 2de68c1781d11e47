// ----------------------------------------------------------------------
// coverage_dump.cpp  Write the line counts of one bench run
// ----------------------------------------------------------------------
#include "Vtb_top__Dpi.h"
#include "verilated.h"
#include "verilated_cov.h"

#include <cstdio>
#include <cstdlib>
#include <string>
#include <unistd.h>

void coverage_write() {
  const char *folder = std::getenv("TSF_COVERAGE_DIR");
  if (!folder) {
    std::printf("coverage FAIL  TSF_COVERAGE_DIR not set, counts not written\n");
    return;
  }
  std::string path = std::string(folder) + "/run_" + std::to_string(getpid()) + ".dat";
  Verilated::threadContextp()->coveragep()->write(path);
  std::printf("coverage written to %s\n", path.c_str());
}
