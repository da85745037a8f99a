#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vtb_top.h"
#include "svdpi.h"
#include "testbench.h"
#include "verilated.h"

namespace {

tb::Testbench* bench = nullptr;

}  // namespace

extern "C" void tb_core_port(int port, svBit in_valid, unsigned long long in_data, unsigned int in_flags,
                             svBit in_ready, svBit in_flush, svBit rx_tick, svBit rx_clock_lost,
                             svBit tx_valid, unsigned long long tx_data, svBit tx_first, svBit tx_ready,
                             svBit tx_flush, svBit cell_sent, svBit credit_valid, unsigned int credit_epoch,
                             unsigned int credit_received, unsigned int credit_freed, svBit credit_tick) {
  if (!bench || port < 0 || port >= tb::kPorts || bench->silent_core_probe) return;
  const uint64_t values[] = {in_valid, in_data,  in_flags, in_ready,     in_flush,        rx_tick,
                             rx_clock_lost, tx_valid, tx_data, tx_first, tx_ready,        tx_flush,
                             cell_sent, credit_valid, credit_epoch, credit_received, credit_freed, credit_tick};
  bench->lockstep->port(port, values);
  bench->transmit_write(port, values);
}

extern "C" void tb_core_pause(int port, svBit pause_request, unsigned int pause_quanta) {
  if (!bench || port < 0 || port >= tb::kPorts) return;
  bench->lockstep->pause(port, pause_request, pause_quanta);
}

extern "C" void tb_core_cycle(svBit rst_n, svBit reg_valid, svBit reg_write, unsigned int reg_address,
                              unsigned int reg_wdata, svBit reg_ack, unsigned int reg_rdata, svBit reg_error,
                              svBit trace_valid, unsigned long long trace_low, unsigned long long trace_high,
                              svBit trace_ready) {
  if (!bench || bench->silent_core_probe) return;
  const uint64_t values[] = {rst_n,     reg_valid,   reg_write, reg_address, reg_wdata, reg_ack,
                             reg_rdata, reg_error, trace_valid, trace_low,  trace_high, trace_ready};
  bench->lockstep->cycle(values, bench->now());
  bench->core_request_cycle(values);
}

extern "C" void tb_scheduler_cycle(int port, unsigned int cycle, svBit commit_valid, unsigned int commit_queue,
                                   svBit response_valid, svBit response_accept, svBit pick_valid,
                                   unsigned int pick_queue, svBit reg_valid, svBit reg_write, unsigned int reg_offset,
                                   unsigned int reg_wdata, svBit reg_ack, svBit reg_error) {
  if (!bench || port < 0 || port >= tb::kPorts || bench->silent_scheduler_probe) return;
  const uint64_t values[] = {cycle,      commit_valid, commit_queue, response_valid, response_accept,
                             pick_valid, pick_queue,   reg_valid,    reg_write,      reg_offset,
                             reg_wdata,  reg_ack,      reg_error};
  bench->scheduler_cycle(port, values);
}

extern "C" void tb_store_cycle(svBit rst_n, svBit req_valid, svBit req_write, unsigned int req_address,
                               svBit resp_valid, svBit resp_error, svBit read_valid, svBit read_ack) {
  if (!bench) return;
  const uint64_t values[] = {rst_n, req_valid, req_write, req_address, resp_valid, resp_error, read_valid, read_ack};
  bench->store_cycle(values);
}

extern "C" int tb_first_cycle(int domain, svBit rst_n, svBit releasing, svBit offered, svBit taken, svBit error,
                              unsigned int answer, unsigned long long* data) {
  if (!bench) return 0;
  uint64_t values[] = {rst_n, releasing, offered, taken, error, answer};
  uint64_t word = 0;
  int action = bench->first_cycle_drive(domain, values, &word);
  *data = word;
  return action;
}

extern "C" void tb_cell_done(int link) {
  if (bench && link >= 0 && link < tb::kPorts) bench->cell_done(link);
}

extern "C" void tb_transmit_read(int link, svBit cleared, svBit moved, unsigned long long data, svBit first) {
  if (bench && link >= 0 && link < tb::kPorts) bench->transmit_read(link, cleared, moved, data, first);
}

extern "C" unsigned int tb_forced_resets() { return bench ? bench->forced_resets() : 0; }

extern "C" unsigned int tb_forced_requests() { return bench ? bench->forced_requests() : 0; }

extern "C" long long tb_store_preset() { return bench ? bench->store_preset() : -1; }

extern "C" void tb_controller_command(svBit active, svBit refresh) {
  if (bench) bench->controller_command(active, refresh);
}

extern "C" svBit tb_case_fault(const char* kind) { return bench && bench->case_fault(kind); }

extern "C" void tb_host_bypass(int port, unsigned int cycle) {
  if (bench) bench->host_bypass_cycle(port, cycle);
}

int main(int argc, char** argv) {
  std::string case_path;
  double timeout_us = 0;
  long seed = -1;
  tb::HostOptions host;
  bool usage = false;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument == "--timeout-us" && i + 1 < argc) timeout_us = std::atof(argv[++i]);
    else if (argument == "--seed" && i + 1 < argc) seed = std::atol(argv[++i]);
    else if (argument == "--host" && i + 1 < argc) host.socket_path = argv[++i];
    else if (argument == "--model-trace" && i + 1 < argc) host.model_trace_path = argv[++i];
    else if (argument[0] != '+' && argument[0] != '-' && case_path.empty()) case_path = argument;
    else if (argument[0] != '+') usage = true;
  }
  if (!host.model_trace_path.empty() && host.socket_path.empty()) usage = true;
  if (case_path.empty() || usage) {
    std::fprintf(stderr, "usage: %s CASE [--timeout-us N] [--seed N] [--host SOCKET_PATH [--model-trace FILE]]\n",
                 argv[0]);
    return 2;
  }

  tb::CaseDefinition definition;
  std::string error;
  if (!tb::load_case(case_path, definition, error)) {
    std::printf("  FAIL: %s\nRESULT fail %s\n", error.c_str(), case_path.c_str());
    return 1;
  }
  if (seed >= 0) definition.seed = uint64_t(seed);
  std::string problem = host.socket_path.empty() ? "" : tb::host_case_problem(definition);
  if (!problem.empty()) {
    std::printf("  FAIL: %s\nRESULT fail %s\n", problem.c_str(), definition.name.c_str());
    return 1;
  }
  // a host session lasts as long as the host wants, within 2 s of simulated time unless told
  if (timeout_us == 0 && !host.socket_path.empty()) timeout_us = 2e6;
  if (timeout_us == 0) timeout_us = 3000 + 2 * (definition.traffic_us + definition.drain_us);
  // the readout of a capture at the highest record rate takes about 3.5 times the traffic time
  if (definition.trace_capture) timeout_us += 4 * definition.traffic_us;

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");
  tb::Testbench testbench(definition, top.get(), host);
  bench = &testbench;
  int status = testbench.run(timeout_us);
  top->final();
  bench = nullptr;
  std::printf("RESULT %s %s\n", status == 0 ? "pass" : "fail", definition.name.c_str());
  return status;
}
