#include <chrono>
#include <cstdio>
#include <fstream>
#include <memory>
#include <string>

#include "Vpower_window.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Toggle count at the end of a SAIF net line, or -1 if the line has none.
static long toggles(const std::string& line, std::string::size_type& position) {
  position = line.rfind("(TC ");
  if (position == std::string::npos) return -1;
  return std::stol(line.substr(position + 4));
}

// Verilator's SAIF writer counts a toggle for every bit that is 1 when the file opens. A file opened
// and closed at the same instant holds exactly those toggles, so they are subtracted here.
static bool subtract_opening(const std::string& opening_path, const std::string& window_path,
                             const std::string& output_path) {
  std::ifstream opening(opening_path);
  std::ifstream window(window_path);
  std::ofstream output(output_path);
  std::string opening_line;
  std::string window_line;
  long corrected = 0;
  while (std::getline(window, window_line)) {
    if (!std::getline(opening, opening_line)) return false;
    std::string::size_type window_at;
    std::string::size_type opening_at;
    const long window_count = toggles(window_line, window_at);
    const long opening_count = toggles(opening_line, opening_at);
    if ((window_count < 0) != (opening_count < 0)) return false;
    if (window_count >= 0) {
      if (window_line.compare(0, window_line.find(" (T0 "), opening_line, 0, opening_line.find(" (T0 ")) != 0)
        return false;
      window_line = window_line.substr(0, window_at) + "(TC " + std::to_string(window_count - opening_count) + "))";
      corrected += opening_count;
    }
    output << window_line << '\n';
  }
  std::printf("SAIF %ld opening toggles removed\n", corrected);
  return !std::getline(opening, opening_line) && output.good();
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vpower_window> top{new Vpower_window{context.get(), "power_window"}};

  std::string saif_path = context->commandArgsPlusMatch("saif=");
  if (saif_path.empty()) {
    std::fprintf(stderr, "usage: %s +test=NAME +saif=FILE\n", argv[0]);
    return 2;
  }
  saif_path = saif_path.substr(6);
  const std::string opening_path = saif_path + ".opening";
  const std::string window_path = saif_path + ".window";
  std::remove(saif_path.c_str());

  // RUN
  // The window's SAIF counts time from its own start, so its duration is the window's.
  std::unique_ptr<VerilatedSaifC> saif{new VerilatedSaifC};
  uint64_t start = 0;
  bool open = false;
  bool closed = false;
  const auto wall_start = std::chrono::steady_clock::now();

  while (!context->gotFinish()) {
    top->eval();
    if (!open && top->window_open) {
      start = context->time();
      VerilatedSaifC opening;
      top->trace(&opening, 99);
      opening.open(opening_path.c_str());
      opening.dump(0);
      opening.close();
      top->trace(saif.get(), 99);
      saif->open(window_path.c_str());
      open = true;
    }
    if (open && !closed) {
      saif->dump(context->time() - start);
      if (top->window_closed) {
        saif->close();
        closed = true;
        std::printf("POWER WINDOW %.3f ns to %.3f ns\n", start / 1000.0, context->time() / 1000.0);
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("SIMULATION %.0f s of run time for %.3f us\n", seconds, context->time() / 1e6);

  // WINDOW ACTIVITY
  if (!top->bench_passed) {
    std::printf("POWER WINDOW FAIL: the testbench did not pass\n");
    return 1;
  }
  if (!closed) {
    std::printf("POWER WINDOW FAIL: the testbench never %s its window\n", open ? "closed" : "opened");
    return 1;
  }
  if (!subtract_opening(opening_path, window_path, saif_path)) {
    std::printf("POWER WINDOW FAIL: %s and %s do not list the same nets\n", opening_path.c_str(), window_path.c_str());
    std::remove(saif_path.c_str());
    return 1;
  }
  std::remove(opening_path.c_str());
  std::remove(window_path.c_str());
  return 0;
}
